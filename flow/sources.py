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
else:
    files = ["rtl/matane_pkg.sv"] + sorted(glob.glob(f"build/{level}/stub/*.sv"))

# A partition without RTL yet is read from its stub in the build folder, which is never committed.
if level == "matane_lane":
    for partition in ("coder_part", "rate_part"):
        if not os.path.exists(f"rtl/{partition}.sv"):
            files += sorted(glob.glob(f"build/{partition}/stub/*.sv"))

print(" ".join(files))
