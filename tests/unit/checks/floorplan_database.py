import os
import sys

import odb

# A case file holds the die size in um and lines of PARTITION NAME WIDTH HEIGHT X Y, each partition an
# instance of a block master of that size, unrotated. A line CHAIN INDEX FLOP... strings scan flops of
# those names from scan_in[INDEX] to scan_out[INDEX].
case, output = sys.argv[1:3]

lef = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
db = odb.dbDatabase.create()
odb.read_lef(db, f"{lef}/asap7_tech_1x_201209.lef")
cells = odb.read_lef(db, f"{lef}/asap7sc7p5t_28_R_1x_220121a.lef")
tech = db.getTech()
library = odb.dbLib.create(db, "partitions", tech)
block = odb.dbBlock.create(odb.dbChip.create(db, tech), "matane_lane")
micron = block.getDbUnitsPerMicron()
for line in open(case):
    fields = line.split()
    if not fields:
        continue
    if fields[0] == "die":
        width, height = (round(float(value) * micron) for value in fields[1:3])
        block.setDieArea(odb.Rect(0, 0, width, height))
        block.setCoreArea(odb.Rect(0, 0, width, height))
        continue
    if fields[0] == "chain":
        index = fields[1]
        scan_in = odb.dbNet.create(block, f"scan_in[{index}]")
        odb.dbBTerm.create(scan_in, f"scan_in[{index}]").setIoType("INPUT")
        net = scan_in
        for name in fields[2:]:
            flop = odb.dbInst.create(block, cells.findMaster("SDFHx1_ASAP7_75t_R"), name)
            flop.setLocation(0, 0)
            flop.setPlacementStatus("PLACED")
            flop.findITerm("SI").connect(net)
            net = odb.dbNet.create(block, f"{name}_qn")
            flop.findITerm("QN").connect(net)
        odb.dbBTerm.create(net, f"scan_out[{index}]").setIoType("OUTPUT")
        continue
    name, size_x, size_y, x, y = fields[1], *(round(float(value) * micron) for value in fields[2:6])
    master = odb.dbMaster.create(library, f"{name}_master")
    master.setWidth(size_x)
    master.setHeight(size_y)
    master.setType("BLOCK")
    master.setFrozen()
    inst = odb.dbInst.create(block, master, name)
    inst.setLocation(x, y)
    inst.setPlacementStatus("FIRM")

odb.write_db(db, output)
