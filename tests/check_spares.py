"""Spare cell groups of a placed, clocked or routed moresca_dpd database."""
import argparse
import collections
import math
import os
import re
import sys

import odb

REACH = 20.0
SHARE = (1.0, 2.0)
GROUP = collections.Counter({"SDFHx1": 1, "NAND2x1": 2, "NOR2x1": 2, "INVx1": 2, "BUFx2": 1,
                             "AOI22x1": 1, "OAI22x1": 1, "XOR2x1": 1})
TIE = "TIELOx1"
CLOCK_PORT = "clk"

# Fill, decap and tap cells carry no logic, so they stay out of the placed cell count.
PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|TAPCELL)")
THRESHOLDS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
SPARE_NAME = re.compile(r"^spare_(g\d+)_")

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
    return condition


def base_name(master):
    return re.sub(r"_ASAP7_75t_(SL|L|R)$", "", master.getName())


def threshold(master):
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", master.getName())
    return THRESHOLDS[match.group(1)] if match else master.getName()


def is_tie(inst):
    return base_name(inst.getMaster()) == TIE


def is_flop(inst):
    return base_name(inst.getMaster()).startswith("SDFH")


def signal_iterms(inst):
    return [iterm for iterm in inst.getITerms() if iterm.getMTerm().getSigType() not in ("POWER", "GROUND")]


def tie_driver(net, group):
    """The group's own tie cell when it alone drives the net, else None."""
    if net is None or net.getBTerms():
        return None
    drivers = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()]
    if len(drivers) != 1 or not is_tie(drivers[0]):
        return None
    match = SPARE_NAME.match(drivers[0].getName())
    return drivers[0] if match and match.group(1) == group else None


def clock_root(net):
    """Follows a clock net back through buffers and inverters; returns (port name or None, problem)."""
    for _ in range(64):
        if net is None:
            return None, "no net"
        ports = [bterm.getName() for bterm in net.getBTerms()]
        if ports:
            return ports[0], None
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return None, f"net {net.getName()} has {len(drivers)} drivers"
        inst = drivers[0].getInst()
        master = inst.getMaster().getName()
        if not re.match(r"(BUF|INV)x", master):
            return None, f"{inst.getName()} ({master}) on the way"
        inputs = [iterm for iterm in signal_iterms(inst) if iterm.isInputSignal()]
        net = inputs[0].getNet() if len(inputs) == 1 else None
    return None, "more than 64 stages"


def standard_cell_samples(block):
    """Sample points every micron on the rows, outside macros, their halos and hard placement blockages."""
    units = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    blocked = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            halo = inst.getHalo()
            grow = (halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()) if halo else (0, 0, 0, 0)
            blocked.append((box.xMin() - grow[0], box.yMin() - grow[1], box.xMax() + grow[2], box.yMax() + grow[3]))
    for blockage in block.getBlockages():
        if not blockage.isSoft():
            box = blockage.getBBox()
            blocked.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    rows = [row.getBBox() for row in block.getRows()]
    xs = list(range(core.xMin(), core.xMax(), units)) + [core.xMax()]
    ys = list(range(core.yMin(), core.yMax(), units)) + [core.yMax()]
    samples = []
    for y in ys:
        spans = [(row.xMin(), row.xMax()) for row in rows if row.yMin() <= y <= row.yMax()]
        for x in xs:
            if not any(low <= x <= high for low, high in spans):
                continue
            if any(x0 < x < x1 and y0 < y < y1 for x0, y0, x1, y1 in blocked):
                continue
            samples.append((x, y))
    return samples


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("database")
    parser.add_argument("--used", help="file naming the spare cells that an ECO took, one a line")
    args = parser.parse_args()

    used = set()
    if args.used:
        if not os.path.isfile(args.used):
            print(f"FAIL no list of used spares {args.used}")
            print("spare check: FAIL")
            return 1
        used = {line.strip() for line in open(args.used) if line.strip()}
        if not used:
            print(f"FAIL the list of used spares {args.used} is empty")
            print("spare check: FAIL")
            return 1

    if not os.path.isfile(args.database):
        print(f"FAIL no database {args.database}")
        print("spare check: FAIL")
        return 1
    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock()
    units = block.getDbUnitsPerMicron()

    # Placed cells and spare groups
    placed = 0
    groups = collections.defaultdict(list)
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or PHYSICAL_ONLY.match(master.getName()):
            continue
        if inst.isPlaced():
            placed += 1
        if inst.getName().startswith("spare_"):
            match = SPARE_NAME.match(inst.getName())
            if check(match, f"spare {inst.getName()} names no group"):
                groups[match.group(1)].append(inst)
    spares = [inst for members in groups.values() for inst in members]
    check(groups, "no spare groups in the database")
    names = {inst.getName() for inst in spares}
    for name in sorted(used - names):
        check(False, f"used spare {name} is not a spare cell of the database")

    # Composition, ties, open outputs, dont_touch
    for group, members in sorted(groups.items()):
        contents = collections.Counter(base_name(inst.getMaster()) for inst in members if not is_tie(inst))
        ties = sum(1 for inst in members if is_tie(inst))
        check(contents == GROUP and ties >= 1,
              f"group {group} holds {dict(contents)} and {ties} tie cells, expected {dict(GROUP)} and a tie cell")
        for inst in members:
            name = inst.getName()
            check(inst.isPlaced(), f"{name} is not placed")
            if name in used:
                # A spare that an ECO took drives logic and is driven by it
                for iterm in signal_iterms(inst):
                    pin = iterm.getMTerm().getName()
                    net = iterm.getNet()
                    check(net is not None and tie_driver(net, group) is None,
                          f"used spare {name}/{pin} is {'open' if net is None else 'still tied'}")
                continue
            if is_tie(inst):
                check(inst.isDoNotTouch(), f"tie cell {name} is not dont_touch")
                continue
            if is_flop(inst):
                continue
            check(inst.isDoNotTouch(), f"logic spare {name} is not dont_touch")
            for iterm in signal_iterms(inst):
                pin = iterm.getMTerm().getName()
                net = iterm.getNet()
                if iterm.isOutputSignal():
                    check(net is None, f"{name}/{pin} is connected to {net.getName() if net else None}")
                else:
                    check(tie_driver(net, group) is not None, f"{name}/{pin} is not tied by its group's tie cell")

    # Spare flops: clock tree, no scan chain
    flops = [inst for inst in spares if is_flop(inst)]
    for inst in flops:
        name = inst.getName()
        clock = inst.findITerm("CLK")
        port, problem = clock_root(clock.getNet() if clock else None)
        check(port == CLOCK_PORT, f"{name}/CLK does not reach {CLOCK_PORT} through buffers and inverters: "
                                  f"{problem or 'reaches ' + str(port)}")
        group = SPARE_NAME.match(name).group(1)
        for iterm in signal_iterms(inst):
            pin = iterm.getMTerm().getName()
            net = iterm.getNet()
            if iterm.isOutputSignal():
                check(net is None,
                      f"spare flop {name}/{pin} drives {net.getName() if net else None}, so it may sit in a chain")
            elif pin != "CLK":
                check(tie_driver(net, group) is not None,
                      f"spare flop {name}/{pin} is not tied by its group's tie cell")

    # Coverage of the standard-cell area
    centres = []
    for members in groups.values():
        boxes = [inst.getBBox() for inst in members]
        centres.append(((min(b.xMin() for b in boxes) + max(b.xMax() for b in boxes)) / 2,
                        (min(b.yMin() for b in boxes) + max(b.yMax() for b in boxes)) / 2))
    samples = standard_cell_samples(block)
    check(samples, "no standard-cell rows found")
    worst, worst_point = 0.0, None
    for x, y in samples:
        nearest = min((math.hypot(x - cx, y - cy) for cx, cy in centres), default=math.inf)
        if nearest > worst:
            worst, worst_point = nearest, (x, y)
    worst_um = worst / units
    if worst_point is not None:
        check(worst_um <= REACH, f"point ({worst_point[0] / units:.2f}, {worst_point[1] / units:.2f}) um lies "
                                 f"{worst_um:.2f} um from the nearest group centre, over {REACH} um")

    # Share of the placed cells
    share = 100.0 * len(spares) / placed if placed else 0.0
    check(SHARE[0] <= share <= SHARE[1],
          f"spares are {share:.2f}% of the placed cells, outside {SHARE[0]}% to {SHARE[1]}%")

    for message in failures:
        print(f"FAIL {message}")
    thresholds = ", ".join(sorted({threshold(inst.getMaster()) for inst in spares})) or "none"
    print(f"{'groups':<24}{len(groups):>10}")
    print(f"{'spare cells':<24}{len(spares):>10}")
    print(f"{'used by ECOs':<24}{len(used & names):>10}")
    print(f"{'placed cells':<24}{placed:>10}")
    print(f"{'share':<24}{share:>9.2f}%")
    print(f"{'worst coverage (um)':<24}{worst_um:>10.2f}")
    print(f"{'spare threshold':<24}{thresholds:>10}")
    print(f"spare check: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        print(f"FAIL {type(error).__name__}: {error}")
        print("spare check: FAIL")
        status = 1
    sys.exit(status)
