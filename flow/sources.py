import glob
import json
import os
import sys

level = sys.argv[1]
design = f"designs/{level}.json"

if os.path.exists(design):
    with open(design) as handle:
        files = json.load(handle)["files"]
else:
    # Until the design description lands, a stub in the build folder stands in for missing RTL.
    files = ["rtl/matane_pkg.sv"] + sorted(glob.glob(f"build/{level}/stub/*.sv"))

print(" ".join(files))
