import glob
import json
import os
import sys

level = sys.argv[1]
design = f"designs/{level}.json"

if os.path.exists(design):
    with open(design) as handle:
        files = json.load(handle)["files"]
elif level == "matane_lane":
    files = ["rtl/matane_pkg.sv"] + [f for f in sorted(glob.glob("rtl/*.sv")) if f != "rtl/matane_pkg.sv"]
elif os.path.exists(f"rtl/{level}.sv"):
    # RTL without a design description yet: every file, packages first; the reader keeps what the top uses.
    packages = ["rtl/matane_pkg.sv"] + sorted(f for f in glob.glob("rtl/*_pkg.sv") if f != "rtl/matane_pkg.sv")
    files = packages + sorted(f for f in glob.glob("rtl/*.sv") if f not in packages)
else:
    files = ["rtl/matane_pkg.sv"] + sorted(glob.glob(f"build/{level}/stub/*.sv"))

# The black-box partitions are still elaborated, so their own sources come along; one without a design
# description yet is read from its stub in the build folder, which is never committed.
if level == "matane_lane":
    for partition in ("coder_part", "rate_part"):
        if os.path.exists(f"designs/{partition}.json"):
            with open(f"designs/{partition}.json") as handle:
                files += [f for f in json.load(handle)["files"] if f not in files]
        else:
            files = [f for f in files if f != f"rtl/{partition}.sv"]
            files += sorted(glob.glob(f"build/{partition}/stub/*.sv"))

print(" ".join(files))
