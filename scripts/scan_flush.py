#!/usr/bin/env python3
"""Scan flush through every chain of a level's stitched netlist."""

import argparse
import json
import os
import re
import sys

# Levels: top module, clock inputs, inputs held high in shift, chain count,
# and the masters of flops that stand off the chains by design (the top's
# reset synchronizers and clock switch enables)
LEVELS = {
    "plane_part": {"clocks": ["clk"], "high": ["scan_en", "rst_n"], "chains": 2, "unscanned": None},
    "map_engine": {"clocks": ["clk"], "high": ["scan_en", "rst_n"], "chains": 2, "unscanned": None},
    "scan_converter": {
        "clocks": ["ref_clk", "s_axis_aclk"],
        "high": ["scan_mode", "scan_en", "rst_n", "s_axis_aresetn"],
        "chains": 14,
        "unscanned": re.compile(r"^DFFASRHQNx1_ASAP7_75t_\w+$"),
    },
}

SHIFT_PERIOD_NS = 10.0
EXTRA_CYCLES = 256
MODEL_FILES = [
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
]
FLAVOURS = ["R", "L", "SL"]

# Cells that a chain may pass through
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_\w+$")
FLOP = re.compile(r"^(ASYNC_)?(DFF|SDF)\w*_ASAP7_75t_\w+$")
SPARE = re.compile(r"^spare_")


class NetlistError(Exception):
    pass


class BrokenChain(NetlistError):
    def __init__(self, message, flops):
        super().__init__(message)
        self.flops = flops


# Netlist reading
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens_of(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.aliases = []

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


class Parser:
    def __init__(self, path):
        self.path = path
        self.tokens = list(tokens_of(path))
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError(f"{self.path}: unexpected end of file")
        if expected is not None and token != expected:
            raise NetlistError(f"{self.path}: expected '{expected}', found '{token}' at token {self.position}")
        self.position += 1
        return token

    def modules(self):
        found = {}
        while self.peek() is not None:
            token = self.take()
            if token == "module":
                module = self.module()
                found[module.name] = module
        return found

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        """A connection as a list of bit names, most significant first."""
        token = self.peek()
        if token == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                if self.peek() == ",":
                    self.take()
                    continue
                self.take("}")
                return bits
        if token == ")":
            return []
        name = self.take()
        if re.match(r"^\d+'", name):
            value = name.split("'", 1)[1]
            width = int(name.split("'", 1)[0])
            if value[0] in "bB":
                digits = value[1:].replace("_", "").rjust(width, "0")
                return [f"1'b{digit}" for digit in digits[-width:]]
            return [f"const:{name}"] * width
        if self.peek() == "[":
            self.take()
            first = int(self.take())
            if self.peek() == ":":
                self.take()
                second = int(self.take())
                self.take("]")
                step = -1 if first >= second else 1
                return [f"{name}[{index}]" for index in range(first, second + step, step)]
            self.take("]")
            return [f"{name}[{first}]"]
        return module.bits(name)

    def module(self):
        module = Module(self.take())
        if self.peek() == "(":
            self.take()
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    module.ports.append(token)
            self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"):
                bounds = self.range() if self.peek() == "[" else None
                while True:
                    name = self.take()
                    if bounds:
                        module.ranges[name] = bounds
                    if token in ("input", "output", "inout"):
                        module.directions[name] = token
                    if self.take() == ";":
                        break
                continue
            if token == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{self.path}: assign of {len(right)} bits to {len(left)} in {module.name}")
                module.aliases += list(zip(right, left))
                continue
            # instance
            master = token
            if self.peek() == "#":
                raise NetlistError(f"{self.path}: parameterized instance of {master} in {module.name}")
            name = self.take()
            self.take("(")
            pins = {}
            while self.peek() != ")":
                if self.peek() == ",":
                    self.take()
                    continue
                self.take(".")
                pin = self.take()
                self.take("(")
                pins[pin] = self.expression(module)
                self.take(")")
            self.take(")")
            self.take(";")
            module.instances.append((master, name, pins))


# Chain tracing
class Design:
    def __init__(self, modules, top):
        self.modules = modules
        self.top = top
        self.loads = {}
        for name, module in modules.items():
            loads = {}
            for master, instance, pins in module.instances:
                child = modules.get(master)
                for pin, bits in pins.items():
                    if child is not None:
                        pin_bits = child.bits(pin)
                        if len(pin_bits) != len(bits):
                            raise NetlistError(f"{name}/{instance}: pin {pin} has {len(pin_bits)} bits, "
                                               f"connected to {len(bits)}")
                        if child.directions.get(pin) != "input":
                            continue
                        for pin_bit, bit in zip(pin_bits, bits):
                            loads.setdefault(bit, []).append(("block", instance, pin_bit, master))
                    elif len(bits) == 1:
                        loads.setdefault(bits[0], []).append(("cell", instance, pin, master))
            for source, target in module.aliases:
                loads.setdefault(source, []).append(("alias", None, target, None))
            self.loads[name] = loads
        self.outputs = {}
        for name, module in modules.items():
            self.outputs[name] = {}
            for port, direction in module.directions.items():
                if direction == "output":
                    for bit in module.bits(port):
                        self.outputs[name][bit] = bit
        self.pins_of = {}
        for name, module in modules.items():
            self.pins_of[name] = {instance: (master, pins) for master, instance, pins in module.instances}

    def sinks(self, path, net, inverted):
        """Chain sinks reachable from a net through buffers, inverters and
        the hierarchy: (kind, path, instance or port, inversion, flop master)."""
        found = []
        seen = set()
        stack = [(path, net, inverted)]
        while stack:
            path, net, inverted = stack.pop()
            if (path, net) in seen:
                continue
            seen.add((path, net))
            module_name = path[-1][1]
            for kind, instance, pin, master in self.loads[module_name].get(net, []):
                if kind == "alias":
                    stack.append((path, pin, inverted))
                elif kind == "block":
                    if re.match(r"^scan_in\[\d+\]$", pin) or pin == "scan_in":
                        stack.append((path + ((instance, master),), pin, inverted))
                elif SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", path, instance, inverted, master))
                elif BUFFER.match(master) and pin == "A":
                    output = self.pins_of[module_name][instance][1].get("Y")
                    if output and len(output) == 1:
                        stack.append((path, output[0], inverted))
                elif INVERTER.match(master) and pin == "A":
                    output = self.pins_of[module_name][instance][1].get("Y")
                    if output and len(output) == 1:
                        stack.append((path, output[0], not inverted))
            if net in self.outputs[module_name] and re.match(r"^scan_out(\[\d+\])?$", net):
                if len(path) == 1:
                    found.append(("port", path, net, inverted, None))
                else:
                    parent_path = path[:-1]
                    instance = path[-1][0]
                    parent = parent_path[-1][1]
                    master, pins = self.pins_of[parent][instance]
                    child = self.modules[master]
                    port = net.split("[")[0]
                    pin_bits = child.bits(port)
                    bits = pins.get(port)
                    if bits is None:
                        continue
                    stack.append((parent_path, bits[pin_bits.index(net)], inverted))
        return found

    def trace(self, chain):
        path = ((None, self.top),)
        net = f"scan_in[{chain}]"
        if net not in self.modules[self.top].bits("scan_in"):
            raise NetlistError(f"chain {chain}: no port {net}")
        inverted = False
        flops = []
        visited = set()
        while True:
            sinks = self.sinks(path, net, inverted)
            if not sinks:
                where = "/".join(step[0] for step in path[1:]) or self.top
                raise BrokenChain(f"chain {chain}: broken after {len(flops)} flops, net {net} in {where} "
                                  "reaches no scan input or scan output", flops)
            if len(sinks) > 1:
                raise NetlistError(f"chain {chain}: net {net} forks into {len(sinks)} chain inputs")
            kind, path, name, inverted, master = sinks[0]
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    raise NetlistError(f"chain {chain}: ends at {name}")
                return flops, inverted
            flop = "/".join([step[0] for step in path[1:]] + [name])
            if flop in visited:
                raise NetlistError(f"chain {chain}: loops back to {flop}")
            visited.add(flop)
            flops.append(flop)
            module_name = path[-1][1]
            output = self.pins_of[module_name][name][1].get("QN")
            if not output or len(output) != 1:
                raise NetlistError(f"chain {chain}: flop {flops[-1]} has no QN net")
            # The twin of a DFFHQN has only QN, so each flop inverts.
            net = output[0]
            inverted = not inverted

    def flops(self, path=None):
        """Every flop of the hierarchy, as (path name, master)."""
        path = path or ((None, self.top),)
        module = self.modules[path[-1][1]]
        for master, instance, pins in module.instances:
            if master in self.modules:
                yield from self.flops(path + ((instance, master),))
            elif FLOP.match(master):
                yield "/".join([step[0] for step in path[1:]] + [instance]), master


# Cell models for the run
def write_cell_models(model_dir, out_path):
    """The kit's models in all three threshold flavours. Flop outputs get
    10 ps, so that no zero-delay clock buffer lets a flop see its
    neighbour's new value on the same edge."""
    parts = []
    primitive = re.compile(r"^primitive\b.*?^endprimitive\s*$", re.S | re.M)
    for flavour in FLAVOURS:
        for name in MODEL_FILES:
            with open(os.path.join(model_dir, name)) as handle:
                text = handle.read()
            if flavour != "R":
                text = primitive.sub("", text)
            text = text.replace("_ASAP7_75t_R ", f"_ASAP7_75t_{flavour} ").replace(
                "_ASAP7_75t_R(", f"_ASAP7_75t_{flavour}(")
            text = re.sub(r"\bbuf \((Q|QN), ", r"buf #0.01 (\1, ", text)
            parts.append(text)
    with open(out_path, "w") as handle:
        handle.write("\n".join(parts))


def write_testbench(path, top_module, config, cycles, seed):
    lines = ["`timescale 1ns / 1ps", "", "module scan_flush_tb;", ""]
    chains = config["chains"]
    lines.append(f"  localparam int CYCLES = {cycles};")
    lines.append("")
    lines.append("  logic shift_clock = 1'b0;")
    lines.append("  wire  late_clock;")
    lines.append(f"  logic [{chains - 1}:0] scan_in = '0;")
    lines.append(f"  wire  [{chains - 1}:0] scan_out;")
    connections = []
    declarations = []
    for port in top_module.ports:
        direction = top_module.directions[port]
        width = ""
        if port in top_module.ranges:
            msb, lsb = top_module.ranges[port]
            width = f"[{msb}:{lsb}] "
        if port in ("scan_in", "scan_out"):
            connections.append(f"    .{port} ({port})")
        elif port == config["clocks"][0]:
            connections.append(f"    .{port} (shift_clock)")
        elif port in config["clocks"]:
            connections.append(f"    .{port} (late_clock)")
        elif direction == "input":
            value = "'1" if port in config["high"] else "'0"
            declarations.append(f"  logic {width}{port} = {value};")
            connections.append(f"    .{port} ({port})")
        else:
            declarations.append(f"  wire  {width}{port};")
            connections.append(f"    .{port} ({port})")
    lines += declarations
    lines += ["", f"  {top_module.name} dut (", ",\n".join(connections), "  );", ""]
    lines += [
        f"  always #{SHIFT_PERIOD_NS / 2} shift_clock = ~shift_clock;",
        "",
        "  // A second clock rises a quarter period later, so that a link from a",
        "  // flop of the first clock into one of the second would shift twice.",
        f"  assign #{SHIFT_PERIOD_NS / 4} late_clock = shift_clock;",
        "",
        "  // One line a cycle: the bits shifted in and the scan outputs seen",
        "  // just before, both sampled at the falling edge",
        "  int log_file;",
        "  initial begin",
        "    log_file = $fopen(\"shift.txt\", \"w\");",
        f"    void'($urandom({seed}));",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      @(negedge shift_clock);",
        f"      scan_in = {chains}'($urandom());",
        "      $fdisplay(log_file, \"%b %b\", scan_in, scan_out);",
        "    end",
        "    $fclose(log_file);",
        "    $display(\"SHIFT DONE %0d cycles\", CYCLES);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def prepare(arguments):
    config = LEVELS[arguments.level]
    os.makedirs(arguments.out, exist_ok=True)
    modules = {}
    for path in arguments.netlists:
        for name, module in Parser(path).modules().items():
            modules[name] = module
    if arguments.level not in modules:
        raise NetlistError(f"no module {arguments.level} in {' '.join(arguments.netlists)}")
    design = Design(modules, arguments.level)
    top_module = modules[arguments.level]
    width = len(top_module.bits("scan_in"))
    if width != config["chains"]:
        raise NetlistError(f"{arguments.level} has {width} scan inputs, the specification gives {config['chains']}")

    # Flops by kind. Spares are counted apart, and so are the flops that the
    # level keeps off its chains by design.
    spare_flops = []
    unscanned_flops = []
    plain_flops = []
    all_flops = []
    for flop, master in design.flops():
        if SPARE.match(flop.split("/")[-1]):
            spare_flops.append(flop)
        elif SCAN_FLOP.match(master):
            all_flops.append(flop)
        elif config["unscanned"] and config["unscanned"].match(master):
            unscanned_flops.append(flop)
        else:
            plain_flops.append(flop)

    chains = []
    on_chain = set()
    for chain in range(config["chains"]):
        try:
            flops, inverted = design.trace(chain)
            chains.append({"chain": chain, "flops": len(flops), "inverted": inverted,
                           "first": flops[0] if flops else None, "last": flops[-1] if flops else None})
            on_chain.update(flops)
        except NetlistError as error:
            chains.append({"chain": chain, "error": str(error)})
            on_chain.update(getattr(error, "flops", []))
    off_chain = [flop for flop in all_flops if flop not in on_chain]
    spares_on_chain = [flop for flop in spare_flops if flop in on_chain]
    longest = max([item.get("flops", 0) for item in chains] + [len(all_flops) // max(1, config["chains"])])
    cycles = longest + EXTRA_CYCLES

    model_path = os.path.join(arguments.out, "cells.v")
    write_cell_models(arguments.model_dir, model_path)
    write_testbench(os.path.join(arguments.out, "scan_flush_tb.sv"), top_module, config, cycles, arguments.seed)
    with open(os.path.join(arguments.out, "files.f"), "w") as handle:
        for path in [model_path] + arguments.models + arguments.netlists:
            handle.write(os.path.abspath(path) + "\n")
        handle.write(os.path.abspath(os.path.join(arguments.out, "scan_flush_tb.sv")) + "\n")
    with open(os.path.join(arguments.out, "chains.json"), "w") as handle:
        json.dump({"level": arguments.level, "netlists": arguments.netlists, "scan_flops": len(all_flops),
                   "off_chain": off_chain[:20], "off_chain_count": len(off_chain), "cycles": cycles,
                   "plain_flops": plain_flops[:20], "plain_flop_count": len(plain_flops),
                   "spare_flops": len(spare_flops), "spares_on_chain": spares_on_chain[:20],
                   "unscanned_flops": len(unscanned_flops),
                   "chains": chains}, handle, indent=1)
    for item in chains:
        if "error" in item:
            print(f"trace  chain {item['chain']}: {item['error']}")
        else:
            print(f"trace  chain {item['chain']}: {item['flops']} flops, "
                  f"{'inverted' if item['inverted'] else 'not inverted'}")
    print(f"trace  {len(all_flops)} scan flops, {len(off_chain)} on no chain, {cycles} shift cycles")
    print(f"trace  {len(spare_flops)} spare flops, {len(unscanned_flops)} reset and clock switch flops, "
          f"{len(plain_flops)} other flops without scan")
    return 0


def judge(arguments):
    with open(os.path.join(arguments.out, "chains.json")) as handle:
        record = json.load(handle)
    failures = 0
    rows = []
    with open(os.path.join(arguments.out, "shift.txt")) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 2:
                raise NetlistError(f"shift.txt: line not understood: {line.strip()}")
            rows.append(words)
    if len(rows) != record["cycles"]:
        print(f"FAIL  the run logged {len(rows)} of {record['cycles']} cycles")
        failures += 1
    chains = len(record["chains"])
    for item in record["chains"]:
        chain = item["chain"]
        column = chains - 1 - chain
        shifted = [row[0][column] for row in rows]
        seen = [row[1][column] for row in rows]

        # Measured delay and polarity: the first offset at which every later
        # output equals the input that many cycles earlier
        measured = None
        for delay in range(0, len(rows) - EXTRA_CYCLES // 2):
            window = range(delay, len(rows))
            if any(seen[index] not in "01" for index in window):
                continue
            polarity = seen[delay] != shifted[0]
            if all((seen[index] != shifted[index - delay]) == polarity for index in window):
                measured = (delay, polarity)
                break
        measured_text = "no pattern comes out" if measured is None else (
            f"pattern out after {measured[0]} cycles, {'inverted' if measured[1] else 'not inverted'}")
        if "error" in item:
            print(f"FAIL  chain {chain}: {item['error']}; {measured_text}")
            failures += 1
            continue
        expected = (item["flops"], item["inverted"])
        if measured != expected:
            print(f"FAIL  chain {chain}: {item['flops']} flops, "
                  f"{'inverted' if item['inverted'] else 'not inverted'} in the netlist; {measured_text}")
            failures += 1
        else:
            print(f"pass  chain {chain}: {item['flops']} flops, {measured_text}")
    if record["off_chain_count"]:
        print(f"FAIL  {record['off_chain_count']} scan flops on no chain, for example "
              f"{', '.join(record['off_chain'][:3])}")
        failures += 1
    if record["plain_flop_count"]:
        print(f"FAIL  {record['plain_flop_count']} flops without scan besides the spares, for example "
              f"{', '.join(record['plain_flops'][:3])}")
        failures += 1
    chained_spares = record["spares_on_chain"]
    print(f"{'FAIL' if chained_spares else 'pass'}  {record['spare_flops']} spare flops counted apart, "
          f"{len(chained_spares)} on a chain{', for example ' + ', '.join(chained_spares[:3]) if chained_spares else ''}")
    failures += 1 if chained_spares else 0
    if record["unscanned_flops"]:
        print(f"pass  {record['unscanned_flops']} reset and clock switch flops off the chains by design")
    print(f"scan flush {record['level']} {'PASS' if failures == 0 else 'FAIL'}: "
          f"{chains} chains, {record['scan_flops']} scan flops")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    prepare_command = commands.add_parser("prepare")
    prepare_command.add_argument("level", choices=sorted(LEVELS))
    prepare_command.add_argument("netlists", nargs="+", help="the level's netlist first, then its blocks'")
    prepare_command.add_argument("--out", required=True)
    prepare_command.add_argument("--model-dir", required=True, help="the kit's cell models")
    prepare_command.add_argument("--models", nargs="*", default=[], help="macro models")
    prepare_command.add_argument("--seed", type=int, default=1)
    judge_command = commands.add_parser("judge")
    judge_command.add_argument("out")
    models_command = commands.add_parser("models", help="the cell models alone, for other netlist runs")
    models_command.add_argument("path")
    models_command.add_argument("--model-dir", required=True)
    arguments = parser.parse_args()
    try:
        if arguments.command == "models":
            write_cell_models(arguments.model_dir, arguments.path)
            return 0
        return prepare(arguments) if arguments.command == "prepare" else judge(arguments)
    except (OSError, NetlistError) as error:
        print(f"FAIL  {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
