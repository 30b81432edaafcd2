#!/usr/bin/env python3
"""Writes the netlist edit of the clipping-monitor ECO as Tcl for flow/clip_eco.tcl.

Registers that the patched synthesis has and the routed database lacks are new. Each comes over as a scan flop with
a copy of its fan-in cone from the patched synthesis, down to registers that the database has. Registers whose next
state the patch changes get a small patch at their D pin, or one gate of their cone is simplified, as listed in
PATCHES below. signoff's equivalence check against the patched synthesis proves the result.

Usage: clip_patch.py PATCHED_SYNTHESIS_V DATABASE_V OUTPUT_TCL
"""
import re
import sys
from collections import defaultdict

OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
PREFIX = "clip_eco"


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        body = text[text.index(");") + 2:]
        self.alias = {}
        for left, right in re.findall(r"^\s*assign\s+(\S+(?:\s\[\d+\])?)\s*=\s*(\S+(?:\s\[\d+\])?)\s*;", body, re.M):
            self.alias[self.name(left)] = self.name(right)
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.M | re.S)
        for master, instance, pins in pattern.findall(body):
            if master in ("module", "input", "output", "wire", "assign", "inout"):
                continue
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", pins):
                connections[pin] = self.resolve(self.name(net))
            name = self.name(instance)
            self.cells[name] = (master, connections)
            for pin, net in connections.items():
                if pin in OUTPUTS or pin.startswith("rd_out"):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    @staticmethod
    def name(token):
        token = token.strip()
        return token[1:] if token.startswith("\\") else token

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def registers(self):
        return {name for name, (master, _) in self.cells.items() if is_register(master)}


def is_register(master):
    return master.startswith(("DFF", "SDF", "fakeram", "fakeregfile"))


def scan_master(master):
    match = re.match(r"^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$", master)
    if not match:
        sys.exit(f"clip_patch: new register of master {master} has no scan twin")
    return f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}"


def tcl_word(text):
    return "{" + text + "}"


class Edit:
    def __init__(self, synthesis, database):
        self.synthesis = synthesis
        self.database = database
        self.lines = []
        self.copied = {}
        self.cell_count = 0
        self.net_count = 0

    def new_net(self):
        self.net_count += 1
        name = f"{PREFIX}_net{self.net_count}"
        self.lines.append(f"eco_net {name}")
        return ("new", name)

    def new_cell(self, master, connections):
        self.cell_count += 1
        name = f"{PREFIX}_cell{self.cell_count}"
        pins = " ".join(f"{pin} {tcl_word(' '.join(ref))}" for pin, ref in connections.items())
        self.lines.append(f"eco_cell {name} {master} {{{pins}}}")
        return name

    def register_output(self, register, pin):
        if register in self.database.cells:
            return ("pin", register, pin)
        return ("new", f"{PREFIX}_q_{self.new_register_index[register]}")

    def copy_cone(self, net):
        """Net reference in the database for a net of the patched synthesis, copying its cone."""
        if net in ("1'b0", "1'b1"):
            return self.tie(net == "1'b1")
        if net not in self.synthesis.driver:
            # A port: the database names the port's net as the port
            return ("port", net)
        cell, pin = self.synthesis.driver[net]
        master, connections = self.synthesis.cells[cell]
        if is_register(master):
            return self.register_output(cell, pin)
        # Synthesis buffers come over as wires; placement repair buffers what needs it
        if re.match(r"^BUFx\d+\w*_ASAP7", master):
            return self.copy_cone(connections["A"])
        if net in self.copied:
            return self.copied[net]
        output = self.new_net()
        self.copied[net] = output
        pins = {}
        for input_pin, input_net in connections.items():
            if input_pin in OUTPUTS:
                continue
            pins[input_pin] = self.copy_cone(input_net)
        pins[pin] = output
        self.new_cell(master, pins)
        return output

    def tie(self, high):
        key = "tie_high" if high else "tie_low"
        if key not in self.copied:
            output = self.new_net()
            self.new_cell("TIEHIx1_ASAP7_75t_R" if high else "TIELOx1_ASAP7_75t_R",
                          {"H" if high else "L": output})
            self.copied[key] = output
        return self.copied[key]


def find_register(netlist, prefix):
    names = [name for name in netlist.registers() if name.startswith(prefix + "$")]
    if len(names) != 1:
        sys.exit(f"clip_patch: {len(names)} registers named {prefix}$* in {sorted(names)[:4]}")
    return names[0]


def cone_cells(netlist, net, stop=()):
    """Combinational cells in the fan-in cone of a net, down to registers and ports."""
    cells = set()
    stack = [net]
    while stack:
        net = stack.pop()
        if net not in netlist.driver:
            continue
        cell, _ = netlist.driver[net]
        master, connections = netlist.cells[cell]
        if cell in cells or is_register(master) or cell in stop:
            continue
        cells.add(cell)
        stack += [input_net for pin, input_net in connections.items() if pin not in OUTPUTS]
    return cells


def main():
    synthesis_path, database_path, output_path = sys.argv[1:4]
    synthesis = Netlist(synthesis_path)
    database = Netlist(database_path)
    edit = Edit(synthesis, database)
    lines = edit.lines

    # New registers
    new_registers = sorted(synthesis.registers() - database.registers())
    edit.new_register_index = {name: index for index, name in enumerate(new_registers)}
    lines.append(f"# {len(new_registers)} new registers")
    for name in new_registers:
        lines.append(f"eco_net {PREFIX}_q_{edit.new_register_index[name]}")
    for name in new_registers:
        master, connections = synthesis.cells[name]
        if connections["CLK"] != "clk":
            sys.exit(f"clip_patch: {name} is clocked by {connections['CLK']}, and only clk is stitched")
        d_net = edit.copy_cone(connections["D"])
        lines.append(f"eco_register {tcl_word(name)} {scan_master(master)} {tcl_word(' '.join(d_net))} "
                     f"{PREFIX}_q_{edit.new_register_index[name]}")

    # Changed registers
    # The new terms come from register outputs, which are all QN, so each is built from inverted inputs.
    q = {key: edit.register_output(find_register(synthesis, prefix), "QN") for key, prefix in {
        "execute": "regs.execute",
        "select_id": "regs.select_id",
        "select_status": "regs.select_status",
        "select_irq_enable": "regs.select_irq_enable",
        "clipped": "regs.clipped",
        "irq_enable2": r"regs.irq_enable[2]",
        "reset": "core_reset_sync.rst_n_out",
    }.items()}

    def or_into_d(register_prefix, term_master, term_pins):
        register = find_register(database, register_prefix)
        term = edit.new_net()
        term_pins = dict(term_pins, Y=term)
        edit.new_cell(term_master, term_pins)
        patched = edit.new_net()
        # SLVT, since the read data paths had only a few picoseconds to give
        edit.new_cell("OR2x2_ASAP7_75t_SL", {"A": ("d", register), "B": term, "Y": patched})
        lines.append(f"eco_reconnect {tcl_word(register)} D {tcl_word(' '.join(patched))}")

    lines.append("# ack_rdata[9] gains the revision's bit 9 of ID and STATUS.clipped: execute & (select_id | "
                 "select_status & clipped)")
    either = edit.new_net()
    edit.new_cell("OA21x2_ASAP7_75t_R", {"A1": q["select_status"], "A2": q["clipped"], "B": q["select_id"],
                                         "Y": either})
    or_into_d("regs.ack_rdata[9]", "NOR2x1_ASAP7_75t_R", {"A": q["execute"], "B": either})
    lines.append("# ack_rdata[2] gains IRQ_ENABLE[2]: execute & select_irq_enable & irq_enable[2]")
    or_into_d("regs.ack_rdata[2]", "NOR3x1_ASAP7_75t_R",
              {"A": q["execute"], "B": q["select_irq_enable"], "C": q["irq_enable2"]})
    lines.append("# irq_level gains clipped & irq_enable[2], outside core reset")
    or_into_d("regs.irq_level", "NOR3x1_ASAP7_75t_R", {"A": q["reset"], "B": q["clipped"], "C": q["irq_enable2"]})

    # ack_rdata[8] loses ID bit 8 (revision 0x01 to 0x02): the one gate where select_id enters its cone is
    # simplified as if select_id were 0, that is with its inverted input at 1.
    register = find_register(database, "regs.ack_rdata[8]")
    select_id = find_register(database, "regs.select_id")
    select_net = database.cells[select_id][1]["QN"]
    cone = cone_cells(database, database.cells[register][1]["D"])
    entries = [(cell, pin) for cell, pin in database.loads[select_net] if cell in cone]
    if len(entries) != 1:
        sys.exit(f"clip_patch: select_id enters the cone of ack_rdata[8] at {len(entries)} gates")
    gate, pin = entries[0]
    # No other path from select_id may reach the cone
    behind = cone_cells(database, database.cells[register][1]["D"], stop={gate})
    for cell in behind:
        for input_pin, net in database.cells[cell][1].items():
            if input_pin not in OUTPUTS and net == select_net:
                sys.exit(f"clip_patch: select_id reaches ack_rdata[8] past {gate} at {cell}")
    master, connections = database.cells[gate]
    reductions = {
        ("OA211x2", "B"): ("OA21x2", {"A1": "A1", "A2": "A2", "B": "C"}),
        ("OA211x2", "C"): ("OA21x2", {"A1": "A1", "A2": "A2", "B": "B"}),
        ("OA21x2", "B"): ("OR2x2", {"A": "A1", "B": "A2"}),
        ("AND4x1", "A"): ("AND3x1", {"A": "B", "B": "C", "C": "D"}),
    }
    base, flavor = re.match(r"^(\w+?)_ASAP7_75t_(\w+)$", master).groups()
    if (base, pin) not in reductions:
        sys.exit(f"clip_patch: no reduction of {master} with {pin} at 1")
    reduced, mapping = reductions[(base, pin)]
    lines.append(f"# ack_rdata[8]: {gate} ({master}) with {pin} at 1 becomes {reduced}")
    pins = " ".join(f"{new_pin} {old_pin}" for new_pin, old_pin in mapping.items())
    lines.append(f"eco_reduce {tcl_word(gate)} {reduced}_ASAP7_75t_{flavor} {{{pins}}}")

    with open(output_path, "w") as output:
        output.write("# Generated by flow/clip_patch.py from the patched synthesis and the routed database\n")
        output.write("\n".join(lines) + "\n")
    print(f"clip_patch: {len(new_registers)} new registers ({', '.join(new_registers)}), "
          f"{edit.cell_count} new logic cells, gate {gate} reduced")


if __name__ == "__main__":
    main()
