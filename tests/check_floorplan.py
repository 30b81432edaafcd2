"""Holds the placed moresca_dpd and the flow's settings to the floorplan and scan targets."""
import argparse
import math
import os
import re
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import floorplan  # noqa: E402

ASPECT = 1.3
START_UTILIZATION = (50.0, 58.0)
PLACED_UTILIZATION_MAX = 68.0
PORT_BUFFER_DISTANCE = 10.0
OBS_REGISTER_DISTANCE = 20.0
SCAN_CHAINS = 8
TOLERANCE = 0.005

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
    return condition


def settings(config_file, overrides):
    """Literal assignments of the design configuration, with command-line overrides."""
    values = {}
    for line in open(config_file):
        included = re.match(r"\s*include\s+.*?([\w.]+\.mk)\s*$", line)
        if included:
            values.update(settings(os.path.join(os.path.dirname(config_file), included.group(1)), []))
            continue
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match and "$" not in match.group(2):
            values[match.group(1)] = match.group(2)
    for item in overrides:
        name, _, value = item.partition("=")
        values[name] = value
    return values


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return tuple(microns(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def layer_number(name):
    return int(name[1:]) if re.fullmatch(r"M\d+", name) else 99


def cell_area(block, inst):
    master = inst.getMaster()
    return microns(block, master.getWidth()) * microns(block, master.getHeight())


def check_outline_and_utilization(block, values, synth_block):
    die = box_um(block, block.getDieArea())
    core = box_um(block, block.getCoreArea())
    width, height = die[2] - die[0], die[3] - die[1]
    check(abs(height / width - ASPECT) < 0.01, f"outline {width:.2f} x {height:.2f} um is not {ASPECT} times as tall as wide")
    for name, box in (("DIE_AREA", die), ("CORE_AREA", core)):
        expected = [float(v) for v in values.get(name, "").split()]
        check(len(expected) == 4 and all(abs(a - b) < TOLERANCE for a, b in zip(expected, box)),
              f"{name} of the database {box} differs from the configuration {values.get(name)}")

    core_area = (core[2] - core[0]) * (core[3] - core[1])
    # Fill and decap cells, which the routed block has in every gap, are not placed logic.
    placed = sum(cell_area(block, inst) for inst in block.getInsts()
                 if not re.match(r"(FILLER|DECAP)", inst.getMaster().getName()))
    utilization = 100 * placed / core_area
    print(f"outline {width:.3f} x {height:.3f} um, core {core_area:.0f} um2, placed utilization {utilization:.1f}%")
    spares = [inst for inst in block.getInsts() if inst.getName().startswith("spare_")]
    print(f"spare cells {len(spares)}, {sum(cell_area(block, inst) for inst in spares):.1f} um2, counted in the placed area")
    check(utilization <= PLACED_UTILIZATION_MAX, f"placed utilization {utilization:.1f}% is over {PLACED_UTILIZATION_MAX}%")
    if synth_block is not None:
        start = 100 * sum(cell_area(synth_block, inst) for inst in synth_block.getInsts()) / core_area
        print(f"synthesized utilization {start:.1f}%")
        check(START_UTILIZATION[0] <= start <= START_UTILIZATION[1],
              f"synthesized utilization {start:.1f}% is outside {START_UTILIZATION}")
    return core


def check_macros(block, core):
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    captures = [m for m in macros if m.getMaster().getName() == floorplan.CAPTURE]
    grams = [m for m in macros if m.getMaster().getName() == floorplan.GRAM]
    if not check(len(captures) == 4 and len(grams) == 1 and len(macros) == 5,
                 f"expected four {floorplan.CAPTURE} and one {floorplan.GRAM}, found {len(macros)} macros"):
        return
    for macro in macros:
        check(macro.getOrient() == "R0", f"{macro.getName()} is {macro.getOrient()}, not R0 with its pins west")
        check(macro.getPlacementStatus() in ("FIRM", "LOCKED"), f"{macro.getName()} is not fixed")

    boxes = {m.getName(): box_um(block, m.getBBox()) for m in macros}
    east = [b for b in (boxes[m.getName()] for m in captures) if abs(b[2] - core[2]) < TOLERANCE]
    west = [b for b in (boxes[m.getName()] for m in captures) if abs(b[2] - core[2]) >= TOLERANCE]
    if not check(len(east) == 2 and len(west) == 2, "the capture SRAMs do not form an east and a west column"):
        return
    for column, name in ((east, "east"), (west, "west")):
        column.sort(key=lambda b: b[1])
        check(0 <= core[3] - column[1][3] < floorplan.M4_PITCH,
              f"the {name} capture column is not flush with the north edge")
        gap = column[1][1] - column[0][3]
        print(f"{name} capture column gap {gap:.3f} um")
        check(floorplan.STACK_GAP - TOLERANCE < gap < floorplan.STACK_GAP + floorplan.M4_PITCH,
              f"the {name} capture column has a gap of {gap:.3f} um, not {floorplan.STACK_GAP}")
        for box in column:
            check(abs(box[1] / floorplan.M4_PITCH - round(box[1] / floorplan.M4_PITCH)) < 0.01,
                  f"a {name} capture SRAM at y = {box[1]:.3f} puts its pins off the M4 tracks")
    channel = east[0][0] - west[0][2]
    print(f"capture SRAM channel {channel:.3f} um")
    check(abs(channel - floorplan.CHANNEL) < TOLERANCE, f"channel between capture columns is {channel:.3f} um, not {floorplan.CHANNEL}")
    gram = boxes[grams[0].getName()]
    check(abs(gram[2] - core[2]) < TOLERANCE, "the Gram SRAM is not against the east edge")
    check(east[0][1] - gram[3] >= floorplan.GRAM_GAP - TOLERANCE and east[0][1] - gram[3] < floorplan.GRAM_GAP + 0.1,
          f"the Gram SRAM is not {floorplan.GRAM_GAP} um below the east capture column")

    # Keep-outs
    halo = floorplan.HALO
    for row in block.getRows():
        r = box_um(block, row.getBBox())
        for name, b in boxes.items():
            if r[0] < b[2] + halo - TOLERANCE and b[0] - halo + TOLERANCE < r[2] and \
               r[1] < b[3] + halo - TOLERANCE and b[1] - halo + TOLERANCE < r[3]:
                failures.append(f"row {row.getName()} lies within the {halo} um halo of {name}")
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            continue
        c = box_um(block, inst.getBBox())
        for name, b in boxes.items():
            if c[0] < b[2] + halo - TOLERANCE and b[0] - halo + TOLERANCE < c[2] and \
               c[1] < b[3] + halo - TOLERANCE and b[1] - halo + TOLERANCE < c[3]:
                failures.append(f"{inst.getName()} lies within the halo of {name}")
    return boxes, gram, west


def pin_place(block, bterm):
    die = box_um(block, block.getDieArea())
    shapes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if not shapes:
        return None, None, None
    box = box_um(block, shapes[0])
    layer = shapes[0].getTechLayer().getName()
    if abs(box[0] - die[0]) < TOLERANCE:
        side = "west"
    elif abs(box[2] - die[2]) < TOLERANCE:
        side = "east"
    elif abs(box[1] - die[1]) < TOLERANCE:
        side = "south"
    elif abs(box[3] - die[3]) < TOLERANCE:
        side = "north"
    else:
        side = "inside"
    return side, layer, box


def check_pins(block, gram, west_column):
    places = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        side, layer, box = pin_place(block, bterm)
        if not check(side is not None, f"port {bterm.getName()} has no pin"):
            continue
        places[bterm.getName()] = (side, layer, box)
        name = bterm.getName()
        if name.startswith("obs_in_"):
            wanted = ("west", "M4")
        elif name.startswith("obs_out_"):
            wanted = ("east", "M4")
        elif name.startswith("dac_"):
            wanted = ("north", "M5")
        else:
            wanted = ("south", "M5")
        check((side, layer) == wanted, f"port {name} is on the {side} edge on {layer}, not {wanted[0]} on {wanted[1]}")

    obs = [n for n in places if n.startswith("obs_in_")]
    for name in obs:
        twin = name.replace("obs_in_", "obs_out_", 1)
        if check(twin in places, f"{name} has no twin {twin}"):
            a, b = places[name][2], places[twin][2]
            check(abs(a[1] - b[1]) < 1e-6 and abs((a[3] - a[1]) - (b[3] - b[1])) < 1e-6,
                  f"{name} and {twin} are not at the same offset")
        check(places[name][2][3] < gram[1], f"{name} is not below the Gram SRAM")

    tx = [places[n][2] for n in places if n.startswith("tx_")]
    dac = [places[n][2] for n in places if n.startswith("dac_")]
    if tx and dac:
        tx_span = (min(b[0] for b in tx), max(b[2] for b in tx))
        dac_span = (min(b[0] for b in dac), max(b[2] for b in dac))
        check(max(tx_span[1], dac_span[1]) < west_column[0][0], "the transmit column is not west of the SRAM cluster")
        check(abs(tx_span[0] - dac_span[0]) < 1.0 and abs(tx_span[1] - dac_span[1]) < 1.0,
              f"tx pins {tx_span} and dac pins {dac_span} are not over the same column")
    return places


def check_port_buffers(block, places):
    far = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() != "SIGNAL" or name in ("clk", "axi_clk") or name not in places:
            continue
        net = bterm.getNet()
        iterms = list(net.getITerms()) if net else []
        if len(iterms) != 1 or not iterms[0].getInst().getMaster().getName().startswith("BUF"):
            continue
        x, y = iterms[0].getInst().getLocation()
        box = places[name][2]
        distance = math.hypot(microns(block, x) - (box[0] + box[2]) / 2, microns(block, y) - (box[1] + box[3]) / 2)
        if distance > PORT_BUFFER_DISTANCE:
            far.append(f"{name} ({distance:.1f} um)")
    check(not far, f"port buffers further than {PORT_BUFFER_DISTANCE} um from their pins: {far[:8]}")


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst()
    return None


def traces_to_port(net, port, limit=64):
    """Whether the net is the port's net or fed from it through buffers only."""
    for _ in range(limit):
        if any(bterm.getName() == port for bterm in net.getBTerms()):
            return True
        inst = driver(net)
        if inst is None or not inst.getMaster().getName().startswith("BUF"):
            return False
        net = inst.findITerm("A").getNet()
    return False


def clock_root(net, limit=40):
    """The clock port that a clock net comes from, through buffers, inverters and clock gates."""
    for _ in range(limit):
        ports = list(net.getBTerms())
        if ports:
            return ports[0].getName()
        inst = driver(net)
        if inst is None:
            return None
        source = inst.findITerm("CLK") or inst.findITerm("A")
        if source is None or source.getNet() is None:
            return None
        net = source.getNet()
    return None


def check_obs_register(block):
    die = box_um(block, block.getDieArea())
    for bterm in block.getBTerms():
        if not bterm.getName().startswith("obs_out_"):
            continue
        net = bterm.getNet()
        for _ in range(4):
            inst = driver(net)
            if inst is None:
                break
            if re.match(r"(DFF|SDF)", inst.getMaster().getName()):
                x = microns(block, inst.getBBox().xMax())
                check(die[2] - x <= OBS_REGISTER_DISTANCE,
                      f"register of {bterm.getName()} is {die[2] - x:.1f} um from the east edge")
                break
            net = next(i for i in inst.getITerms() if i.isInputSignal()).getNet()


def scan_loads(net, limit=16):
    """Scan flops whose SI the net reaches, through the hold buffers that repair puts in a chain."""
    found = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if iterm.getMTerm().getName() == "SI":
            found.append(inst)
        elif limit and re.match(r"(BUF|HB)", master):
            output = next((i for i in inst.getITerms() if i.isOutputSignal()), None)
            if output is not None and output.getNet() is not None:
                found += scan_loads(output.getNet(), limit - 1)
    return found


def check_scan(block):
    # Spare flops have SE tied low and join no chain
    flops = [i for i in block.getInsts() if re.match(r"(DFF|SDF)", i.getMaster().getName())
             and not i.getName().startswith("spare_")]
    scan = [i for i in flops if i.getMaster().getName().startswith("SDFH")]
    print(f"flops {len(flops)}, scan flops {len(scan)}, spare flops left out "
          f"{sum(1 for i in block.getInsts() if i.getName().startswith('spare_') and i.getMaster().getName().startswith('SDFH'))}")
    check(flops and len(scan) == len(flops), f"{len(flops) - len(scan)} flops are not scan flops")
    gates = [i for i in block.getInsts() if i.getMaster().getName().startswith("ICG")]
    for inst in scan + gates:
        se = inst.findITerm("SE").getNet()
        if not check(se is not None and traces_to_port(se, "scan_en"), f"{inst.getName()}/SE is not on scan_en"):
            break

    heads = {index: [i for i in scan if i.findITerm("SI").getNet() is not None
                     and traces_to_port(i.findITerm("SI").getNet(), f"scan_in[{index}]")]
             for index in range(SCAN_CHAINS)}
    if not any(heads.values()):
        print("scan chains: not stitched yet, no scan_in reaches a scan flop")
        return
    lengths = []
    for index, start in heads.items():
        if not check(len(start) == 1, f"scan_in[{index}] feeds {len(start)} scan flops, not one"):
            continue
        chain, inst, clocks = [], start[0], set()
        while inst is not None and len(chain) <= len(scan):
            chain.append(inst)
            clocks.add(clock_root(inst.findITerm("CLK").getNet()))
            loads = scan_loads(inst.findITerm("QN").getNet()) if inst.findITerm("QN").getNet() else []
            inst = loads[0] if len(loads) == 1 else None
        lengths.append(len(chain))
        check(len(clocks) == 1, f"chain {index} spans clocks {sorted(map(str, clocks))}")
    print(f"scan chains: lengths {lengths}")
    check(sum(lengths) == len(scan), f"chains hold {sum(lengths)} of {len(scan)} scan flops")


def check_layers(block, values):
    check(values.get("MAX_ROUTING_LAYER") == "M7", f"MAX_ROUTING_LAYER is {values.get('MAX_ROUTING_LAYER')}, not M7")
    check(values.get("MIN_ROUTING_LAYER") in ("M1", "M2"), f"MIN_ROUTING_LAYER is {values.get('MIN_ROUTING_LAYER')}")
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            for wire in net.getSWires():
                for box in wire.getWires():
                    if box.isVia():
                        continue
                    layer, shape = box.getTechLayer().getName(), box.getWireShapeType()
                    length = microns(block, max(box.xMax() - box.xMin(), box.yMax() - box.yMin()))
                    if shape == "STRIPE" and layer not in ("M8", "M9"):
                        failures.append(f"{net.getName()} strap on {layer}")
                    elif shape == "FOLLOWPIN" and layer not in ("M1", "M2"):
                        failures.append(f"{net.getName()} rail on {layer}")
                    elif shape not in ("STRIPE", "FOLLOWPIN") and length > 2.0:
                        failures.append(f"{net.getName()} {shape} wire of {length:.1f} um on {layer}")
        elif net.getWire() is not None:
            decoder = odb.dbWireDecoder()
            decoder.begin(net.getWire())
            opcode = decoder.next()
            while opcode != odb.dbWireDecoder.END_DECODE:
                if opcode == odb.dbWireDecoder.PATH and layer_number(decoder.getLayer().getName()) > 7:
                    failures.append(f"signal net {net.getName()} routed on {decoder.getLayer().getName()}")
                    break
                opcode = decoder.next()
    for bterm in block.getBTerms():
        layers = {box.getTechLayer().getName() for bpin in bterm.getBPins() for box in bpin.getBoxes()}
        if bterm.getSigType() in ("POWER", "GROUND"):
            check(layers == {"M9"}, f"supply pin {bterm.getName()} on {sorted(layers)}, not M9")
        else:
            check(all(layer_number(layer) <= 7 for layer in layers), f"port {bterm.getName()} on {sorted(layers)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("config")
    parser.add_argument("placed")
    parser.add_argument("--synth", help="synthesized database, for the starting utilization")
    parser.add_argument("--set", action="append", default=[], metavar="VAR=VALUE",
                        help="override a configuration setting")
    args = parser.parse_args()

    values = settings(args.config, args.set)
    db = odb.dbDatabase.create()
    odb.read_db(db, args.placed)
    block = db.getChip().getBlock()
    synth_block = None
    if args.synth:
        synth_db = odb.dbDatabase.create()
        odb.read_db(synth_db, args.synth)
        synth_block = synth_db.getChip().getBlock()

    core = check_outline_and_utilization(block, values, synth_block)
    result = check_macros(block, core)
    if result:
        boxes, gram, west = result
        places = check_pins(block, gram, west)
        check_port_buffers(block, places)
    check_obs_register(block)
    check_scan(block)
    check_layers(block, values)

    for failure in failures:
        print(f"FAIL: {failure}")
    print("floorplan check:", "FAIL" if failures else "PASS")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
