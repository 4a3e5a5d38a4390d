import os
import re
import sys

try:
    import odb
    from openroad import Design, Tech
except ImportError:
    # The OpenDB bindings live inside OpenROAD's own interpreter.
    os.execvp("openroad", ["openroad", "-python", "-no_splash", "-exit", *sys.argv])

if len(sys.argv) != 3:
    raise SystemExit("usage: check_floorplan.py LEVEL DATABASE")
level, database = sys.argv[1], sys.argv[2]
if not os.path.exists(database):
    raise SystemExit(f"FAIL {database} does not exist")

# TARGETS
# Utilisation is cells, taps and macros over the core, as the plan counts it.
package = open("rtl/matane_pkg.sv").read()


def package_value(name):
    return int(re.search(rf"localparam int {name} = (\d+);", package).group(1))


targets = {
    "coder_part": {"utilization": 54, "max_layer": "M5", "chains": package_value("CODER_SCAN_CHAINS")},
    "rate_part": {"utilization": 52, "max_layer": "M5", "chains": package_value("RATE_SCAN_CHAINS")},
    "matane_lane": {"utilization": None, "max_layer": "M7",
                    "chains": package_value("TOP_CLK_CHAINS") + package_value("TOP_REG_CHAINS")},
}[level]
legal_orients = {"R0", "MX", "MY", "R180"}
max_chain = 1100
channel = 4.0
pin_corner_span = 50.0
failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


# FLOW SETTINGS
settings = {}
for line in open(f"flow/{level}.mk"):
    match = re.match(r"(\w+)\s*:?=\s*(.*?)\s*$", line)
    if match:
        settings[match.group(1)] = match.group(2)
if targets["utilization"] is not None and float(settings.get("UTILIZATION", 0)) != targets["utilization"]:
    fail(f"flow utilisation {settings.get('UTILIZATION')}% against the plan's {targets['utilization']}%")
if settings.get("MAX_LAYER") != targets["max_layer"]:
    fail(f"flow routes up to {settings.get('MAX_LAYER')}, the plan allows {targets['max_layer']}")
# The flow may read its chain counts from the package itself; a typed count must match it.
if "$(" not in settings.get("SCAN_CHAINS", ""):
    chains_set = sum(int(n) for n in settings.get("SCAN_CHAINS", "0").split())
    if chains_set != targets["chains"]:
        fail(f"flow stitches {chains_set} chains, the RTL package has {targets['chains']}")
if float(settings.get("MACRO_CHANNEL", 0)) < channel and level != "matane_lane":
    fail(f"pin-access channel {settings.get('MACRO_CHANNEL')} um is under {channel} um")

# DATABASE
tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
die_width, die_height = die.dx() / dbu, die.dy() / dbu
insts = list(block.getInsts())
blocks = [i for i in insts if i.getMaster().isBlock()]
# SRAMs are the kit's fakeram macros; other blocks are partitions, at the top only.
macros = [i for i in blocks if i.getMaster().getName().startswith("fake")]
partitions = [i for i in blocks if i not in macros]
cells = [i for i in insts if not i.getMaster().isBlock()]
# Cells of a global placement are not on rows yet, and only a legal placement is held to the keep-outs.
row_ys = {row.getOrigin()[1] for row in block.getRows()}
legal = all(c.getLocation()[1] in row_ys for c in cells)
routed = any(net.getWire() is not None for net in block.getNets() if not net.isSpecial())

# UTILISATION
cell_area = sum(i.getMaster().getWidth() * i.getMaster().getHeight() for i in cells) / dbu**2
macro_area = sum(i.getMaster().getWidth() * i.getMaster().getHeight() for i in blocks) / dbu**2
core_area = core.dx() * core.dy() / dbu**2
utilization = 100 * (cell_area + macro_area) / core_area
print(f"utilisation {utilization:.1f}% ({cell_area:.0f} um2 cells, {macro_area:.0f} um2 macros, {core_area:.0f} um2 core)")
if targets["utilization"] is not None:
    # Before routing, repair, the tree and hold buffers still add up to eight points.
    low = targets["utilization"] - (1 if routed else 8)
    high = targets["utilization"] + 1
    if not low <= utilization <= high:
        fail(f"utilisation {utilization:.1f}% outside {low} to {high}%")

# MACROS AND KEEP-OUTS
def overlaps(box, rect):
    return box.xMin() < rect[2] and rect[0] < box.xMax() and box.yMin() < rect[3] and rect[1] < box.yMax()


for macro in macros:
    orient = macro.getOrient()
    if orient not in legal_orients:
        fail(f"{macro.getName()} is turned {orient}, across the legal gate direction")
    box = macro.getBBox()
    if box.xMin() < core.xMin() or box.yMin() < core.yMin() or box.xMax() > core.xMax() or box.yMax() > core.yMax():
        fail(f"{macro.getName()} lies outside the core")
    # The kit's SRAM pins are on the master's left edge, so MY and R180 bring them to the right.
    pins_right = orient in ("MY", "R180")
    edge = box.xMax() if pins_right else box.xMin()
    keepout = (edge if pins_right else edge - int(channel * dbu), box.yMin(),
               edge + int(channel * dbu) if pins_right else edge, box.yMax())
    blocking_rows = [r.getName() for r in block.getRows() if overlaps(r.getBBox(), keepout)]
    if blocking_rows:
        fail(f"row {blocking_rows[0]} runs through the pin channel of {macro.getName()}")
    intruders = [c.getName() for c in cells if legal and overlaps(c.getBBox(), keepout)]
    if intruders:
        fail(f"{len(intruders)} cells in the pin channel of {macro.getName()}, e.g. {intruders[0]}")
for index, first in enumerate(blocks):
    for second in blocks[index + 1:]:
        other = second.getBBox()
        if overlaps(first.getBBox(), (other.xMin(), other.yMin(), other.xMax(), other.yMax())):
            fail(f"{first.getName()} overlaps {second.getName()}")

# SRAM POWER BY BAND
# No strip of 42 um, the SRAMs' height, across a partition carries more than 2 W/mm2 of SRAM power, taken at
# the specification's figures; a macro counts by its share of the strip.
if level != "matane_lane":
    limits = open(f"signoff/{level}.limits.toml").read()
    powers = {name: float(mw) for name, mw in
              re.findall(r"(\w+)\s*=\s*([0-9.]+)", re.search(r"macro_mw\s*=\s*\{([^}]*)\}", limits).group(1))}
    band = 42.0
    worst = (0.0, "")
    for vertical in (False, True):
        extent = die_width if vertical else die_height
        across = die_height if vertical else die_width
        start = 0.0
        while start + band <= extent + 1e-6:
            watts = 0.0
            for macro in macros:
                box = macro.getBBox()
                low, high = ((box.xMin(), box.xMax()) if vertical else (box.yMin(), box.yMax()))
                share = max(0.0, min(high / dbu, start + band) - max(low / dbu, start)) / ((high - low) / dbu)
                if macro.getMaster().getName() not in powers:
                    fail(f"no power figure for {macro.getMaster().getName()}")
                    continue
                watts += share * powers[macro.getMaster().getName()] / 1000
            density = watts / (band * across * 1e-6)
            if density > worst[0]:
                worst = (density, f"{'x' if vertical else 'y'} {start:.0f} to {start + band:.0f} um")
            start += 1.0
    print(f"SRAM power density at most {worst[0]:.2f} W/mm2 ({worst[1]})")
    if worst[0] > 2.0:
        fail(f"SRAM power density {worst[0]:.2f} W/mm2 over 2 W/mm2 in the band at {worst[1]}")

# PARTITIONS
# At the top: legal orientations, inside the die, every gap between two partitions at most 12 um, and the
# die's aspect within 1 to 1.2.
if level == "matane_lane":
    aspect = max(die_width, die_height) / min(die_width, die_height)
    print(f"die {die_width:.1f} x {die_height:.1f} um, aspect {aspect:.3f}")
    if aspect > 1.2:
        fail(f"die aspect {aspect:.3f} over 1.2")
    for partition in partitions:
        box = partition.getBBox()
        if partition.getOrient() not in legal_orients:
            fail(f"{partition.getName()} is turned {partition.getOrient()}")
        if box.xMin() < die.xMin() or box.yMin() < die.yMin() or box.xMax() > die.xMax() or box.yMax() > die.yMax():
            fail(f"{partition.getName()} lies outside the die")
    def widest_gap(low, high, across, others, vertical):
        # The longest stretch of [low, high] at one cross position that no other partition covers.
        covers = []
        for other in others:
            box = other.getBBox()
            span = (box.xMin(), box.xMax()) if vertical else (box.yMin(), box.yMax())
            if span[0] <= across <= span[1]:
                covers.append((box.yMin(), box.yMax()) if vertical else (box.xMin(), box.xMax()))
        widest, start = 0, low
        for begin, end in sorted(covers):
            if begin > start:
                widest = max(widest, min(begin, high) - start)
            start = max(start, end)
        return max(widest, high - start) / dbu

    for index, first in enumerate(partitions):
        a = first.getBBox()
        for second in partitions[index + 1:]:
            b = second.getBBox()
            others = [p for p in partitions if p not in (first, second)]
            gap_x = max(b.xMin() - a.xMax(), a.xMin() - b.xMax())
            gap_y = max(b.yMin() - a.yMax(), a.yMin() - b.yMax())
            # Partitions that face each other share a span; the gap is sampled along it, a micron apart.
            if gap_y >= 0 > gap_x:
                low, high = sorted((min(a.yMax(), b.yMax()), max(a.yMin(), b.yMin())))
                span = range(max(a.xMin(), b.xMin()), min(a.xMax(), b.xMax()) + 1, dbu)
                worst = max(widest_gap(low, high, x, others, True) for x in span)
            elif gap_x >= 0 > gap_y:
                low, high = sorted((min(a.xMax(), b.xMax()), max(a.xMin(), b.xMin())))
                span = range(max(a.yMin(), b.yMin()), min(a.yMax(), b.yMax()) + 1, dbu)
                worst = max(widest_gap(low, high, y, others, False) for y in span)
            else:
                continue
            if worst > 12.0 + 1e-6:
                fail(f"{worst:.2f} um between {first.getName()} and {second.getName()}")

# PINS
max_layer = int(targets["max_layer"][1:])


def pin_box(bterm):
    box = bterm.getBPins()[0].getBoxes()[0]
    return box, box.getTechLayer().getName()


for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    if not bterm.getBPins():
        fail(f"port {bterm.getName()} has no pin")
        continue
    box, layer = pin_box(bterm)
    if int(layer[1:]) > max_layer:
        fail(f"pin {bterm.getName()} on {layer}, above {targets['max_layer']}")
    x = (box.xMin() + box.xMax()) / 2 / dbu
    y = (box.yMin() + box.yMax()) / 2 / dbu
    name = bterm.getName()
    if name == "clk" and level != "matane_lane":
        if layer != "M5" or abs(x - die_width / 2) > 3 or abs(y - die_height / 2) > 3:
            fail(f"clk pin at ({x:.1f}, {y:.1f}) on {layer}, not an M5 pin at the centre")
        continue
    south = y < 1.0
    north = y > die_height - 1.0
    west = x < 1.0
    east = x > die_width - 1.0
    if level == "coder_part":
        # Rate ports face the rate partition on the east edge, the rest the horizontal channel on the south.
        rate_port = re.match(r"(est_|tp_)", name) is not None
        near = (east and y <= pin_corner_span) if rate_port else (south and x >= die_width - pin_corner_span)
        if not near:
            fail(f"pin {name} at ({x:.1f}, {y:.1f}) is not on the {'east' if rate_port else 'south'} edge "
                 f"within {pin_corner_span:.0f} um of the south-east corner")
    elif level == "rate_part":
        # Coder ports face the coders' pin corners at mid-height, the top's ports follow above them.
        reach = 60.0 if re.match(r"(est_|tp_)", name) else 115.0
        if not (west or east) or abs(y - die_height / 2) > reach:
            fail(f"pin {name} at ({x:.1f}, {y:.1f}) is not on the west or east edge within {reach:.0f} um "
                 f"of mid-height")
    else:
        side = {"coef_": west, "cs_": east, "reg_": north}
        for prefix, ok in side.items():
            if name.startswith(prefix) and not ok:
                fail(f"pin {name} at ({x:.1f}, {y:.1f}) is off its edge")
        if re.match(r"(clk|rst_n|scan_|test_mode)", name) and not south:
            fail(f"pin {name} at ({x:.1f}, {y:.1f}) is not on the south edge")
        if name == "clk" and abs(x - die_width / 2) > 5:
            fail(f"clk pin at x {x:.1f} is not at the centre of the south edge")

# INPUT FLOPS
# At the top, every coef_ input lands in a flop within 20 um of its pin.
if level == "matane_lane" and legal:
    for bterm in block.getBTerms():
        if not bterm.getName().startswith("coef_") or bterm.getIoType() != "INPUT":
            continue
        box, _ = pin_box(bterm)
        pin = ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)
        # The flop may sit behind up to five cells (valid qualified by ready, the reset, repair buffers).
        nets, flops_reached = [bterm.getNet()], []
        for _ in range(6):
            following = []
            for net in nets:
                for iterm in net.getITerms() if net else []:
                    if not iterm.isInputSignal():
                        continue
                    inst = iterm.getInst()
                    if inst.getMaster().getName().startswith("SDFH") and iterm.getMTerm().getName() == "D":
                        flops_reached.append(inst)
                    elif not inst.getMaster().getName().startswith("SDFH"):
                        following += [it.getNet() for it in inst.getITerms() if it.isOutputSignal()]
            nets = following
        for flop in flops_reached:
            fb = flop.getBBox()
            distance = abs((fb.xMin() + fb.xMax()) / 2 / dbu - pin[0]) + abs((fb.yMin() + fb.yMax()) / 2 / dbu - pin[1])
            if distance > 20.0:
                fail(f"input flop {flop.getName()} is {distance:.1f} um from {bterm.getName()}")
        if not flops_reached:
            fail(f"{bterm.getName()} reaches no flop within five cells")

# SCAN CHAINS
flops = [i for i in cells if i.getMaster().isSequential() or re.match(r"(SDF|DFF)", i.getMaster().getName())]
plain = [f.getName() for f in flops if not f.getMaster().getName().startswith("SDFH")
         and re.match(r"DFF", f.getMaster().getName())]
if plain:
    fail(f"{len(plain)} flops without scan, e.g. {plain[0]}")
scan_flops = {f.getName(): f for f in flops if f.getMaster().getName().startswith("SDFH")}


def reach(net):
    # Scan inputs and ports that a net reaches, through the buffers and inverters that repair put on it.
    scan_inputs, ports, pending = [], [], [net]
    while pending:
        current = pending.pop()
        if current is None:
            continue
        ports += [b.getName() for b in current.getBTerms()]
        for iterm in current.getITerms():
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            if pin == "SI" and inst.getName() in scan_flops:
                scan_inputs.append(inst)
            elif iterm.isInputSignal() and re.match(r"(BUF|INV|HB)", inst.getMaster().getName()):
                pending.append(next(it for it in inst.getITerms() if it.isOutputSignal()).getNet())
    return scan_inputs, ports


seen = set()
chains = 0
first_chain = 0
if level == "matane_lane":
    first_chain = 4 * package_value("CODER_SCAN_CHAINS") + package_value("RATE_SCAN_CHAINS")
for bterm in block.getBTerms():
    match = re.match(r"scan_in(\[(\d+)\])?$", bterm.getName())
    # At the top, the chains below the first one belong to the partitions.
    if not match or int(match.group(2) or 0) < first_chain:
        continue
    chains += 1
    out_name = "scan_out" + (match.group(1) or "")
    net = bterm.getNet()
    length = 0
    clocks = set()
    while True:
        scan_inputs, ends = reach(net)
        if len(scan_inputs) != 1:
            break
        flop = scan_inputs[0]
        if flop.getName() in seen:
            fail(f"chain {bterm.getName()} loops at {flop.getName()}")
            break
        seen.add(flop.getName())
        length += 1
        last = flop
        net = flop.findITerm("QN").getNet()
    # A synchroniser's first stage at a chain's end would drive the scan-out port in functional operation.
    if length and re.search(r"[./]meta$", last.getName()):
        fail(f"chain from {bterm.getName()} ends on {last.getName()}, a synchroniser's first stage")
    if out_name not in ends:
        fail(f"chain from {bterm.getName()} ends after {length} flops, not at {out_name}")
    if length > max_chain:
        fail(f"chain from {bterm.getName()} has {length} flops, over {max_chain}")
    print(f"chain {bterm.getName()}: {length} flops")
if chains != targets["chains"]:
    fail(f"{chains} scan inputs, the RTL package has {targets['chains']} chains")
missing = set(scan_flops) - seen
if missing:
    fail(f"{len(missing)} scan flops on no chain, e.g. {sorted(missing)[0]}")

print(f"{len(failures)} failed" if failures else f"floorplan and scan checks passed for {level}")
sys.exit(1 if failures else 0)
