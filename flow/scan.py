import math
import os
import re
import sys

import odb
from openroad import Design, Tech

env = os.environ
build = env["BUILD_DIR"]
step = sys.argv[1]

tech = Tech()
design = Design(tech)
block_in = {"swap": "4_pdn.odb", "stitch": "5_1_initial_place.odb", "tail": "5_2_global_place.odb"}[step]
design.readDb(f"{build}/{block_in}")
block = design.getBlock()
db = design.getDb()


def port_net(name):
    # A port that the RTL leaves unread has no net yet.
    bterm = block.findBTerm(name)
    if bterm is None:
        raise SystemExit(f"port {name} is missing")
    net = bterm.getNet()
    if net is None:
        net = odb.dbNet_create(block, name)
        bterm.connect(net)
    return net


def output_net(inst, pin):
    iterm = inst.findITerm(pin)
    net = iterm.getNet()
    if net is None:
        net = odb.dbNet_create(block, f"{inst.getName()}_{pin}")
        iterm.connect(net)
    return net


# SWAP
# Every DFFHQN becomes the SDFH of the same drive and threshold; both have only QN, so the data path keeps its sense.
if step == "swap":
    scan_enable = port_net("scan_en")
    swapped = 0
    for inst in list(block.getInsts()):
        match = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$", inst.getMaster().getName())
        if not match:
            continue
        scan_master = db.findMaster(f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}")
        name = inst.getName()
        connections = {iterm.getMTerm().getName(): iterm.getNet() for iterm in inst.getITerms()}
        location = inst.getLocation()
        orient = inst.getOrient()
        status = inst.getPlacementStatus()
        fence = inst.getGroup()
        odb.dbInst_destroy(inst)

        flop = odb.dbInst_create(block, scan_master, name)
        flop.setOrient(orient)
        flop.setLocation(*location)
        flop.setPlacementStatus(status)
        if fence is not None:
            fence.addInst(flop)
        for pin, net in connections.items():
            if net is not None:
                flop.findITerm(pin).connect(net)
        flop.findITerm("SE").connect(scan_enable)
        for supply in ("VDD", "VSS"):
            flop.findITerm(supply).connect(block.findNet(supply))
        swapped += 1

    left = [i.getName() for i in block.getInsts() if re.match(r"DFF", i.getMaster().getName())]
    if left:
        raise SystemExit(f"flops without a scan twin: {left[:5]}")
    print(f"swapped {swapped} flops for SDFH")
    design.writeDb(f"{build}/5_0_scan_swap.odb")
    sys.exit(0)

# TAIL
# Global placement draws each chain's last flop toward its own logic, up to 173 um from its scan-out pin on
# the coder partition. The chain's flop that now stands nearest the pin is moved to the end of the chain
# instead; the longer hop that this leaves in the chain is a shift path, timed at the shift clock.
def buffered_loads(net, pin):
    # Input pins named pin on a net and behind the buffers that placement repair put on it.
    found, pending = [], [net]
    while pending:
        current = pending.pop()
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == pin and inst.getMaster().getName().startswith("SDFH"):
                found.append(iterm)
            elif re.match(r"(BUF|HB)", inst.getMaster().getName()):
                output = next(it for it in inst.getITerms() if it.isOutputSignal())
                if output.getNet() is not None:
                    pending.append(output.getNet())
    return found


def sinks(net):
    return [it for it in net.getITerms() if it.isInputSignal()] + list(net.getBTerms())


def port_end(bterm):
    # The pin nearest the flop from which the path to the scan-out port drives nothing else, and the flop.
    # A repair buffer on the last flop's output can feed logic as well as the port: the chain is cut after
    # it, never at its input, since moving that input would move its logic to another flop.
    net = bterm.getNet()
    end = bterm
    exclusive = True
    for _ in range(16):
        driver = next((it for it in net.getITerms() if it.isOutputSignal()), None)
        if driver is None:
            raise SystemExit(f"{bterm.getName()} has no driver")
        inst = driver.getInst()
        if inst.getMaster().getName().startswith("SDFH"):
            return end, inst
        exclusive = exclusive and len(sinks(net)) == 1
        if exclusive:
            end = inst.findITerm("A")
        net = inst.findITerm("A").getNet()
    raise SystemExit(f"{bterm.getName()} is not driven by a flop within 16 buffers")


def is_buffer(inst):
    return re.match(r"(BUF|HB)", inst.getMaster().getName()) is not None


def root_driver(net):
    # The first driver behind the buffers on a net.
    for _ in range(32):
        source = next((it for it in net.getITerms() if it.isOutputSignal()), None)
        if source is None:
            return None
        if not is_buffer(source.getInst()):
            return (source.getInst().getName(), source.getMTerm().getName())
        net = source.getInst().findITerm("A").getNet()
        if net is None:
            return None
    return None


def feeds_only_ports(inst):
    # A buffer whose output reaches, through buffers, nothing but scan-out ports.
    pending = [inst]
    while pending:
        net = next(it for it in pending.pop().getITerms() if it.isOutputSignal()).getNet()
        if net is None:
            continue
        if any(not b.getName().startswith("scan_out") for b in net.getBTerms()):
            return False
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            if not is_buffer(iterm.getInst()):
                return False
            pending.append(iterm.getInst())
    return True


def functional_drivers():
    # Every input pin other than a scan input, with the driver behind the buffers on its net.
    drivers = {}
    for net in block.getNets():
        if net.isSpecial():
            continue
        source = root_driver(net)
        for iterm in net.getITerms():
            if not iterm.isInputSignal() or iterm.getMTerm().getName() == "SI":
                continue
            if is_buffer(iterm.getInst()) and feeds_only_ports(iterm.getInst()):
                continue
            drivers[(iterm.getInst().getName(), iterm.getMTerm().getName())] = source
    return drivers


if step == "tail":
    not_last = env.get("SCAN_NOT_LAST")
    first = int(env.get("SCAN_FIRST_CHAIN") or 0)
    report = []
    moved = 0
    drivers_before = functional_drivers()
    for scan_in in sorted(block.getBTerms(), key=lambda b: b.getName()):
        match = re.match(r"scan_in(\[(\d+)\])?$", scan_in.getName())
        if not match or int(match.group(2) or 0) < first:
            continue
        scan_out = block.findBTerm("scan_out" + (match.group(1) or ""))
        chain = []
        net = scan_in.getNet()
        while True:
            loads = buffered_loads(net, "SI")
            if len(loads) != 1:
                break
            chain.append(loads[0].getInst())
            net = chain[-1].findITerm("QN").getNet()
        end, last = port_end(scan_out)
        if not chain or chain[-1] != last:
            raise SystemExit(f"chain from {scan_in.getName()} does not end at {scan_out.getName()}")
        box = scan_out.getBPins()[0].getBBox()
        pin = ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)

        def distance(flop):
            place = flop.getBBox()
            return abs((place.xMin() + place.xMax()) / 2 - pin[0]) + abs((place.yMin() + place.yMax()) / 2 - pin[1])

        candidates = [f for f in chain if not (not_last and re.search(not_last, f.getName()))]
        tail = min(candidates, key=distance)
        before = distance(last) / block.getDbUnitsPerMicron()
        if tail != last:
            index = chain.index(tail)
            incoming = tail.findITerm("SI").getNet()
            following = chain[index + 1].findITerm("SI")
            following.disconnect()
            following.connect(incoming)
            tail.findITerm("SI").disconnect()
            tail.findITerm("SI").connect(last.findITerm("QN").getNet())
            end.disconnect()
            end.connect(output_net(tail, "QN"))
            moved += 1
        report.append(f"{scan_out.getName()}: last flop {before:.1f} um from the pin, now "
                      f"{distance(tail) / block.getDbUnitsPerMicron():.1f} um ({tail.getName()})")

    # Buffers left with no load on the old scan branches go.
    removed = 0
    changed = True
    while changed:
        changed = False
        for inst in list(block.getInsts()):
            if not re.match(r"(BUF|HB)", inst.getMaster().getName()):
                continue
            output = next(it for it in inst.getITerms() if it.isOutputSignal())
            net = output.getNet()
            if net is None or (not [it for it in net.getITerms() if it.isInputSignal()] and not net.getBTerms()):
                odb.dbInst_destroy(inst)
                if net is not None:
                    odb.dbNet_destroy(net)
                removed += 1
                changed = True
    for net in list(block.getNets()):
        if not net.isSpecial() and not net.getITerms() and not net.getBTerms():
            odb.dbNet_destroy(net)

    # FUNCTION KEPT
    # Only scan inputs and buffers that feed nothing but scan-out ports may see another flop.
    drivers_after = functional_drivers()
    moved_logic = [pin for pin, source in drivers_before.items()
                   if pin in drivers_after and drivers_after[pin] != source]
    if moved_logic:
        raise SystemExit(f"tail: {len(moved_logic)} logic inputs changed driver: {moved_logic[:5]}")
    with open(f"{build}/reports/scan_tails.txt", "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))
    print(f"{moved} chains end on a nearer flop; {removed} buffers without load removed")
    design.writeDb(f"{build}/5_3_scan_tail.odb")
    sys.exit(0)


# STITCH
# Chains are cut by location within each clock domain and ordered by nearest neighbour from the scan-in pin.
domains = env["SCAN_DOMAINS"].split()
chains_per_domain = [int(n) for n in env["SCAN_CHAINS"].split()]


def clock_root(iterm):
    # Walk back from a clock pin through clock gates and buffers to the clock port.
    net = iterm.getNet()
    for _ in range(32):
        if net is None:
            return None
        for bterm in net.getBTerms():
            return bterm.getName()
        driver = next((it for it in net.getITerms() if it.isOutputSignal()), None)
        if driver is None:
            return None
        inst = driver.getInst()
        source = inst.findITerm("CLK") or inst.findITerm("A")
        net = source.getNet() if source else None
    return None


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def pin_centre(bterm):
    box = bterm.getBPins()[0].getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


flops = {domain: [] for domain in domains}
for inst in block.getInsts():
    if inst.getMaster().getName().startswith("SDFH"):
        domain = clock_root(inst.findITerm("CLK"))
        if domain not in flops:
            raise SystemExit(f"{inst.getName()} is clocked from {domain}, outside the scan domains")
        flops[domain].append(inst)

chain = int(env.get("SCAN_FIRST_CHAIN") or 0)
report = []
not_last = env.get("SCAN_NOT_LAST")
for domain, count in zip(domains, chains_per_domain):
    members = flops[domain]

    # Each chain's last flop is the domain's free flop nearest its scan-out pin, so that the partition's
    # output wire stays short; a synchroniser's first stage must not end a chain, where it would drive a port.
    tails = {}
    for index in range(chain, chain + count):
        scan_out = block.findBTerm(f"scan_out[{index}]") or block.findBTerm("scan_out")
        if scan_out is None:
            raise SystemExit(f"chain {index} has no scan-out port")
        position = pin_centre(scan_out)
        candidates = [f for f in members if not (not_last and re.search(not_last, f.getName()))]
        tail = min(candidates, key=lambda f: abs(centre(f)[0] - position[0]) + abs(centre(f)[1] - position[1]))
        members.remove(tail)
        tails[index] = tail

    # Cut the domain into strips of equal flop count across its longer side.
    located = {f.getName(): centre(f) for f in members}
    xs = [p[0] for p in located.values()]
    ys = [p[1] for p in located.values()]
    axis = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
    members.sort(key=lambda f: located[f.getName()][axis])
    size = math.ceil(len(members) / count)
    for part in range(count):
        group = members[part * size:(part + 1) * size]
        scan_in = block.findBTerm(f"scan_in[{chain}]") or block.findBTerm("scan_in")
        scan_out = block.findBTerm(f"scan_out[{chain}]") or block.findBTerm("scan_out")
        if scan_in is None or scan_out is None:
            raise SystemExit(f"chain {chain} has no scan ports")

        # Locations are read once; the walk then runs on plain tuples.
        points = {flop.getName(): (centre(flop), flop) for flop in group}

        def nearest(position, names):
            return min(names, key=lambda n: abs(points[n][0][0] - position[0]) + abs(points[n][0][1] - position[1]))

        order = []
        position = pin_centre(scan_in)
        while points:
            position, flop = points.pop(nearest(position, points))
            order.append(flop)
        order.append(tails[chain])

        net = port_net(scan_in.getName())
        for flop in order:
            flop.findITerm("SI").connect(net)
            net = output_net(flop, "QN")
        # The RTL ties scan outputs low; a tie left with no load goes.
        old = scan_out.getNet()
        if old is not None:
            scan_out.disconnect()
            loads = [it for it in old.getITerms() if it.isInputSignal()]
            if not loads and not old.getBTerms():
                for it in list(old.getITerms()):
                    if it.getInst().getMaster().getName().startswith("TIE"):
                        odb.dbInst_destroy(it.getInst())
                odb.dbNet_destroy(old)
        scan_out.connect(net)
        report.append(f"chain {chain} {domain} {len(order)} flops {scan_in.getName()} -> {scan_out.getName()}")
        chain += 1

with open(f"{build}/reports/scan_chains.txt", "w") as handle:
    handle.write("\n".join(report) + "\n")
print("\n".join(report))
design.writeDb(f"{build}/5_1_scan_stitch.odb")
