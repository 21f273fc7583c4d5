#!/usr/bin/env python3
"""Functional ECO patch: the fan-in cones of changed registers, as Tcl edits.

Usage: eco_cone.py OLD_SYNTH NEW_SYNTH ROUTED_NETLIST LIBERTY_DIR OUT_TCL OUT_REPORT

Both synthesized netlists come from the same synthesis script, so registers,
ports and black boxes keep their names while gates and nets are numbered
afresh. A register is changed when the cone behind its data pins differs
between them. Each cone is walked back from the register to registers,
ports, black-box outputs and constants, and every gate in it is matched
structurally to a gate of the old netlist (same cell, same pins on matched
nets). Only unmatched gates are new. A matched gate stands for its copy in
the routed database if that copy is still there, so the patch reuses its
output net. The Tcl file creates the new gates and nets, and connects the
changed registers' data pins to them.
"""

import gzip
import random
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
REGISTER_PREFIXES = ("DFF", "SDF", "ICG", "DHL", "DLL", "ASYNC")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)


def net_names(text):
    text = text.strip()
    if text.startswith("{"):
        parts = [part.strip() for part in text[1:-1].split(",")]
    else:
        parts = [text]
    names = []
    for part in parts:
        if not part:
            continue
        if part.startswith("\\"):
            part = part[1:].strip()
            part = re.sub(r"\s+\[", "[", part)
        names.append(part)
    return names


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");", text.index("module")) + 2:]
    instances = {}
    for master, name, pins in INSTANCE.findall(body):
        if master in ("wire", "input", "output", "assign", "module", "endmodule"):
            continue
        if name.startswith("\\"):
            name = name[1:]
        connections = {}
        for pin, value in PIN.findall(pins + ","):
            nets = net_names(value)
            if len(nets) == 1:
                connections[pin] = nets[0]
            else:
                width = len(nets)
                for bit, net in enumerate(nets):
                    connections[f"{pin}[{width - 1 - bit}]"] = net
        instances[name] = (master, connections)
    return instances


def function(master):
    """Cell function without drive strength and threshold flavour."""
    match = re.match(r"^(.*?)x(p?\d+)", master)
    return match.group(1) if match else master


def is_gate(master):
    return "ASAP7" in master and not master.startswith(REGISTER_PREFIXES)


def is_register(master):
    return "ASAP7" in master and master.startswith(REGISTER_PREFIXES)


class Netlist:
    def __init__(self, path):
        self.instances = read_netlist(path)
        self.driver = {}
        self.loads = defaultdict(list)
        self.black_box = defaultdict(list)
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if "ASAP7" not in master:
                    self.black_box[net].append(f"{name}/{pin}")
                base = pin.split("[")[0]
                if is_gate(master) or is_register(master):
                    if base in OUTPUT_PINS:
                        self.driver[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))

    def reference(self, net, matched):
        """A name for a net that both netlists share, or None for a gate's net."""
        if net in ("1'b0", "1'h0"):
            return "const:0"
        if net in ("1'b1", "1'h1"):
            return "const:1"
        if net in self.driver:
            name, pin = self.driver[net]
            master = self.instances[name][0]
            if is_register(master):
                return f"reg:{name}/{pin}"
            if name in matched:
                return f"gate:{matched[name]}/{pin}"
            return None
        # Black boxes keep their instance and pin names, ports their net names
        if net in self.black_box:
            return "black_box:" + ",".join(sorted(self.black_box[net]))
        return f"net:{net}"

    def cone(self, register):
        """Gates behind the register's data pins, inputs first."""
        master, pins = self.instances[register]
        order = []
        seen = set()

        def visit(net):
            if net not in self.driver:
                return
            name, _ = self.driver[net]
            if name in seen or not is_gate(self.instances[name][0]):
                return
            seen.add(name)
            for pin, input_net in self.instances[name][1].items():
                if pin.split("[")[0] not in OUTPUT_PINS:
                    visit(input_net)
            order.append(name)

        for pin, net in pins.items():
            if pin not in ("CLK", "SE", "SI") and pin.split("[")[0] not in OUTPUT_PINS:
                visit(net)
        return order


def gate_key(netlist, name, matched):
    master, pins = netlist.instances[name]
    inputs = []
    for pin, net in sorted(pins.items()):
        if pin.split("[")[0] in OUTPUT_PINS:
            continue
        reference = netlist.reference(net, matched)
        if reference is None:
            return None
        inputs.append((pin, reference))
    return (function(master), tuple(inputs))


def match_old(old):
    """Every gate of the old netlist under its structural key."""
    keys = {}
    matched = {}
    changed = True
    pending = [name for name, (master, _) in old.instances.items() if is_gate(master)]
    while changed:
        changed = False
        left = []
        for name in pending:
            key = gate_key(old, name, matched)
            if key is None:
                left.append(name)
                continue
            keys.setdefault(key, name)
            matched[name] = keys[key]
            changed = True
        pending = left
    return keys, matched


# Cell functions from the kit's Liberty, for the random simulation
LIBERTY_FILES = ["asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz", "asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz",
                 "asap7sc7p5t_OA_RVT_TT_nldm_211120.lib.gz", "asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz"]


def read_functions(liberty_dir):
    functions = {}
    for name in LIBERTY_FILES:
        text = gzip.open(f"{liberty_dir}/{name}", "rt").read()
        cells = list(re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text))
        for index, cell in enumerate(cells):
            end = cells[index + 1].start() if index + 1 < len(cells) else len(text)
            block = text[cell.end():end]
            outputs = {}
            pins = list(re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)", block))
            for pin_index, pin in enumerate(pins):
                pin_end = pins[pin_index + 1].start() if pin_index + 1 < len(pins) else len(block)
                found = re.search(r"\bfunction\s*:\s*\"([^\"]+)\"", block[pin.end():pin_end])
                if found:
                    expression = found.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    outputs[pin.group(1)] = expression
            functions[cell.group(1).rsplit("_", 1)[0]] = outputs
    return functions


def signatures(netlist, functions, width, seed):
    """Each register's data pins as a word of random simulation."""
    mask = (1 << width) - 1
    values = {}
    generator = random.Random(seed)
    boundary = {}

    def boundary_value(reference):
        if reference not in boundary:
            hashed = random.Random(f"{seed}:{reference}")
            boundary[reference] = hashed.getrandbits(width)
        return boundary[reference]

    def value(net):
        if net in values:
            return values[net]
        reference = netlist.reference(net, {})
        if reference == "const:0":
            result = 0
        elif reference == "const:1":
            result = mask
        elif reference is not None:
            result = boundary_value(reference)
        else:
            gate, pin = netlist.driver[net]
            master, pins = netlist.instances[gate]
            expression = functions[master.rsplit("_", 1)[0]][pin]
            scope = {name: value(pins[name]) for name in re.findall(r"[A-Za-z_]\w*", expression) if name in pins}
            result = eval(expression, {}, scope) & mask
        values[net] = result
        return result

    result = {}
    for name, (master, pins) in netlist.instances.items():
        if is_register(master):
            result[name] = tuple(sorted((pin, value(net)) for pin, net in pins.items()
                                        if pin not in ("CLK", "SE", "SI") and pin.split("[")[0] not in OUTPUT_PINS))
    return result


def main():
    sys.setrecursionlimit(100000)
    old_path, new_path, routed_path, liberty_dir, tcl_path, report_path = sys.argv[1:7]
    old = Netlist(old_path)
    new = Netlist(new_path)
    routed = read_netlist(routed_path)
    old_keys, old_matched = match_old(old)

    # Registers whose cones differ
    registers = sorted(name for name, (master, _) in new.instances.items() if is_register(master))
    missing = [name for name in registers if name not in old.instances]
    if missing:
        sys.exit(f"registers of the new netlist that the old one lacks: {missing[:5]}")

    def data_references(netlist, name, matched):
        master, pins = netlist.instances[name]
        return {pin: netlist.reference(net, matched) for pin, net in pins.items()
                if pin not in ("CLK", "SE", "SI") and pin.split("[")[0] not in OUTPUT_PINS}

    # Structural match of every new gate, inputs first
    matched_new = {}
    pending = [name for name, (master, _) in new.instances.items() if is_gate(master)]
    progress = True
    while progress:
        progress = False
        left = []
        for gate in pending:
            key = gate_key(new, gate, matched_new)
            if key is None:
                left.append(gate)
            elif key in old_keys:
                matched_new[gate] = old_keys[key]
                progress = True
        pending = left

    # A matched gate is reused where the routed database still holds it
    # with the same function, whatever its size or threshold flavour.
    def reusable(gate):
        old_gate = matched_new.get(gate)
        return old_gate is not None and old_gate in routed and function(routed[old_gate][0]) == function(new.instances[gate][0])

    def data_references(netlist, name, matched):
        master, pins = netlist.instances[name]
        return {pin: netlist.reference(net, matched) for pin, net in pins.items()
                if pin not in ("CLK", "SE", "SI") and pin.split("[")[0] not in OUTPUT_PINS}

    # Changed registers: data pins that differ in a random simulation of
    # both netlists from the same register, port and black-box values.
    # The sign-off's equivalence check proves the result afterwards.
    functions = read_functions(liberty_dir)
    old_words = signatures(old, functions, 1 << 16, 1)
    new_words = signatures(new, functions, 1 << 16, 1)
    changed_registers = [name for name in registers if old_words[name] != new_words[name]]

    # Gates to copy: walk back from the changed registers to reusable gates
    new_gates = []
    seen = set()

    def collect(net):
        if net not in new.driver:
            return
        gate, _ = new.driver[net]
        if gate in seen or not is_gate(new.instances[gate][0]) or reusable(gate):
            return
        seen.add(gate)
        for pin, input_net in new.instances[gate][1].items():
            if pin.split("[")[0] not in OUTPUT_PINS:
                collect(input_net)
        new_gates.append(gate)

    for register in changed_registers:
        for pin, net in new.instances[register][1].items():
            if pin not in ("CLK", "SE", "SI") and pin.split("[")[0] not in OUTPUT_PINS:
                collect(net)
    reused = {gate: old_gate for gate, old_gate in matched_new.items() if reusable(gate)}

    # Tcl edits
    new_set = set(new_gates)
    lines = ["# Generated by scripts/eco_cone.py from the old and new synthesized netlists", ""]
    lines.append(f"set eco_registers {{{' '.join('{' + name + '}' for name in changed_registers)}}}")
    lines.append(f"set eco_gate_count {len(new_gates)}")
    net_index = {}

    def tcl_net(net):
        reference = new.reference(net, reused)
        if reference is None:
            name, pin = new.driver[net]
            if name not in new_set:
                sys.exit(f"net {net} of {name} is neither new nor matched")
            if net not in net_index:
                net_index[net] = f"eco_net_{len(net_index)}"
            return f"new {net_index[net]}"
        kind, _, rest = reference.partition(":")
        if kind == "const":
            return f"const {rest}"
        if kind in ("reg", "gate"):
            instance, pin = rest.rsplit("/", 1)
            return f"pin {{{instance}}} {pin}"
        if kind == "black_box":
            instance, pin = rest.split(",")[0].rsplit("/", 1)
            return f"pin {{{instance}}} {{{pin}}}"
        return f"net {{{rest}}}"

    for index, gate in enumerate(new_gates):
        master, pins = new.instances[gate]
        edits = " ".join(f"{{{pin} {tcl_net(net)}}}" for pin, net in sorted(pins.items()))
        lines.append(f"eco_gate eco_cell_{index} {master} {{{edits}}}")
    for register in changed_registers:
        master, pins = new.instances[register]
        for pin, net in sorted(pins.items()):
            if pin in ("CLK", "SE", "SI") or pin.split("[")[0] in OUTPUT_PINS:
                continue
            lines.append(f"eco_connect {{{register}}} {pin} {tcl_net(net)}")
    open(tcl_path, "w").write("\n".join(lines) + "\n")

    report = [f"changed registers: {len(changed_registers)}"]
    report += [f"  {name}" for name in changed_registers]
    report.append(f"new gates: {len(new_gates)}")
    for gate in new_gates:
        report.append(f"  {new.instances[gate][0]}")
    report.append(f"gates matched to the old netlist: {len(matched_new)}, reused from the routed database: {len(reused)}")
    open(report_path, "w").write("\n".join(report) + "\n")
    print("\n".join(report[:1 + min(len(changed_registers), 20)]))
    print(report[-1])
    print(f"new gates: {len(new_gates)}")


if __name__ == "__main__":
    main()
