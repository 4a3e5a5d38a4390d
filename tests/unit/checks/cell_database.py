import os
import sys

import odb

# A case file holds the level, its core size in um and lines of MASTER COUNT [PREFIX], where the instances
# are named PREFIX1, PREFIX2 and so on (u by default).
case, output = sys.argv[1:3]
lef = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")

db = odb.dbDatabase.create()
odb.read_lef(db, f"{lef}/asap7_tech_1x_201209.lef")
for flavour in ("R", "SL"):
    odb.read_lef(db, f"{lef}/asap7sc7p5t_28_{flavour}_1x_220121a.lef")

block = None
counts = {}
for line in open(case):
    fields = line.split()
    if not fields:
        continue
    if fields[0] == "level":
        block = odb.dbBlock.create(odb.dbChip.create(db, db.getTech()), fields[1])
        micron = block.getDbUnitsPerMicron()
        continue
    if fields[0] == "core":
        width, height = (round(float(value) * micron) for value in fields[1:3])
        block.setDieArea(odb.Rect(0, 0, width, height))
        block.setCoreArea(odb.Rect(0, 0, width, height))
        continue
    master = db.findMaster(fields[0])
    if master is None:
        sys.exit(f"{case}: no master {fields[0]}")
    prefix = fields[2] if len(fields) > 2 else "u"
    for _ in range(int(fields[1])):
        counts[prefix] = counts.get(prefix, 0) + 1
        odb.dbInst.create(block, master, f"{prefix}{counts[prefix]}")

odb.write_db(db, output)
