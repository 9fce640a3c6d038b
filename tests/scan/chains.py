#!/usr/bin/env python3
import argparse
import re
import sys

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=#])
""", re.VERBOSE | re.DOTALL)

SCAN_FLOP = re.compile(r"^SDF")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
DIRECTIONS = ("input", "output", "inout")


class NetlistError(Exception):
    pass


def tokens(text, path):
    position = 0
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"{path}:{line}: cannot read {text[position:position + 30]!r}")
        position = match.end()
        if match.lastgroup == "space":
            continue
        value = match.group()
        if match.lastgroup == "escaped":
            found.append(("escaped", value[1:]))
        else:
            found.append((match.lastgroup, value))
    return found


class Module:
    def __init__(self, name):
        self.name = name
        self.ranges = {}
        self.directions = {}
        self.instances = {}
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [(name, index) for index in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, path):
        with open(path) as source:
            self.items = tokens(source.read(), path)
        self.path = path
        self.position = 0

    def peek(self):
        return self.items[self.position][1] if self.position < len(self.items) else None

    def take(self, expected=None):
        if self.position >= len(self.items):
            raise NetlistError(f"{self.path}: unexpected end of file")
        kind, value = self.items[self.position]
        if expected is not None and value != expected:
            raise NetlistError(f"{self.path}: expected {expected!r}, found {value!r} near token {self.position}")
        self.position += 1
        return kind, value

    def skip_to(self, symbol):
        while self.take()[1] != symbol:
            pass

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take()[1] == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.take()[1])
        self.skip_to(";")
        while True:
            word = self.peek()
            if word == "endmodule":
                self.take()
                return module
            if word in DIRECTIONS or word in ("wire", "reg", "tri", "supply0", "supply1"):
                self.declaration(module)
            elif word == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{self.path}: assign of {len(right)} bits to {len(left)} in {module.name}")
                module.assigns.extend(zip(left, right))
            else:
                self.instance(module)

    def declaration(self, module):
        kind = self.take()[1]
        bounds = None
        if self.peek() == "[":
            self.take()
            msb = int(self.take()[1])
            self.take(":")
            lsb = int(self.take()[1])
            self.take("]")
            bounds = (msb, lsb)
        while True:
            name = self.take()[1]
            if bounds:
                module.ranges[name] = bounds
            if kind in DIRECTIONS:
                module.directions[name] = kind
            if self.take()[1] == ";":
                return

    def instance(self, module):
        master = self.take()[1]
        if self.peek() == "#":
            self.take()
            self.take("(")
            depth = 1
            while depth:
                symbol = self.take()[1]
                depth += {"(": 1, ")": -1}.get(symbol, 0)
        name = self.take()[1]
        pins = {}
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            pins[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        module.instances[name] = (master, pins)

    def expression(self, module):
        if self.peek() == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take()[1] == "}":
                    return bits
        kind, value = self.take()
        if kind == "constant":
            width, _, digits = value.partition("'")
            return [("constant", value)] * int(width or 1)
        if kind == "escaped":
            return [value]
        if self.peek() != "[":
            return module.bits(value)
        self.take()
        msb = int(self.take()[1])
        if self.peek() == ":":
            self.take()
            lsb = int(self.take()[1])
            self.take("]")
            step = -1 if msb >= lsb else 1
            return [(value, index) for index in range(msb, lsb + step, step)]
        self.take("]")
        return [(value, msb)]


def cell_outputs(paths):
    outputs = {}
    master = None
    for path in paths:
        with open(path) as source:
            for line in source:
                match = re.match(r"\s*module\s+(\S+)", line)
                if match:
                    master = match.group(1)
                    outputs[master] = set()
                    continue
                match = re.match(r"\s*output\s+([^;]+);", line)
                if match and master:
                    for item in match.group(1).split(","):
                        outputs[master].add(re.findall(r"[A-Za-z_]\w*", item)[-1])
    return outputs


def net_name(net):
    return f"{net[0]}[{net[1]}]" if isinstance(net, tuple) else net


class Design:
    def __init__(self, modules, cells, scan_in, scan_out):
        self.modules = modules
        self.cells = cells
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.drivers = {}
        self.traces = {}

    def pin_bits(self, master, pin, count):
        if master in self.modules:
            child = self.modules[master]
            if pin not in child.directions:
                raise NetlistError(f"{master} has no port {pin}")
            bits = child.bits(pin)
            if len(bits) != count:
                raise NetlistError(f"port {pin} of {master} has {len(bits)} bits, connected to {count}")
            return bits, child.directions[pin] == "output"
        if master not in self.cells:
            raise NetlistError(f"no model for cell {master}")
        return [pin] * count, pin in self.cells[master]

    def driver_map(self, module):
        if module.name in self.drivers:
            return self.drivers[module.name]
        drivers = {}

        def drive(net, source):
            if net in drivers:
                raise NetlistError(f"{module.name}: net {net_name(net)} has two drivers")
            drivers[net] = source

        for port, direction in module.directions.items():
            if direction == "input":
                for bit in module.bits(port):
                    drive(bit, ("port", bit))
        for name, (master, pins) in module.instances.items():
            for pin, nets in pins.items():
                bits, output = self.pin_bits(master, pin, len(nets))
                if output:
                    for net, bit in zip(nets, bits):
                        if net[0] != "constant":
                            drive(net, ("pin", name, bit))
        for left, right in module.assigns:
            drive(left, ("assign", right))
        self.drivers[module.name] = drivers
        return drivers

    def chain(self, module_name, index):
        key = (module_name, index)
        if key in self.traces:
            return self.traces[key]
        module = self.modules[module_name]
        drivers = self.driver_map(module)
        flops = []
        cells = []
        segments = []
        length = 0
        inversions = 0
        net = (self.scan_out, index)
        if net not in module.bits(self.scan_out):
            raise NetlistError(f"{module_name} has no port {self.scan_out}[{index}]")
        seen = set()
        while True:
            if net in seen:
                raise NetlistError(f"{module_name} chain {index} loops at net {net_name(net)}")
            seen.add(net)
            if isinstance(net, tuple) and net[0] == "constant":
                raise NetlistError(f"{module_name} chain {index} is tied to {net[1]} after {length} flops")
            source = drivers.get(net)
            if source is None:
                raise NetlistError(f"{module_name} chain {index}: net {net_name(net)} has no driver, after {length} flops")
            if source[0] == "port":
                if not (isinstance(net, tuple) and net[0] == self.scan_in):
                    raise NetlistError(f"{module_name} chain {index} starts at port {net_name(net)}")
                start = net[1]
                break
            if source[0] == "assign":
                net = source[1]
                continue
            _, name, pin = source
            master, pins = module.instances[name]
            if master in self.modules:
                if not (isinstance(pin, tuple) and pin[0] == self.scan_out):
                    raise NetlistError(f"{module_name} chain {index} leaves {name} on {net_name(pin)}")
                inner = self.chain(master, pin[1])
                for path, parity in inner["cells"]:
                    cells.append(((name,) + path, inversions + parity))
                length += inner["length"]
                inversions += inner["inversions"]
                segments.append((name, pin[1]))
                inner_bits = self.modules[master].bits(self.scan_in)
                net = pins[self.scan_in][inner_bits.index((self.scan_in, inner["start"]))]
            elif SCAN_FLOP.match(master) and pin in ("Q", "QN"):
                flops.append(name)
                length += 1
                inversions += pin == "QN"
                cells.append(((name,), inversions))
                net = self.single(module_name, name, "SI")
            elif BUFFER.match(master) and pin == "Y":
                net = self.single(module_name, name, "A")
            elif INVERTER.match(master) and pin == "Y":
                inversions += 1
                net = self.single(module_name, name, "A")
            else:
                raise NetlistError(f"{module_name} chain {index} passes {master} {name} pin {pin}, after {length} flops")
        trace = {"start": start, "length": length, "inversions": inversions, "flops": flops, "cells": cells,
                 "segments": segments}
        self.traces[key] = trace
        return trace

    def single(self, module_name, instance, pin):
        nets = self.modules[module_name].instances[instance][1].get(pin)
        if not nets:
            raise NetlistError(f"{module_name}: {instance} has nothing on pin {pin}")
        return nets[0]


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return f"\\{name} "


# Flop p of a chain, counted from scan_out, is read at its D pin before the
# capture edge. Its parity is the number of inversions, its own QN included,
# on the way to scan_out, so that the unloaded bit is D xor parity.
def write_capture(path, chain_count, traces, sources):
    longest = max([len(trace["cells"]) for trace in traces.values()] + [1])
    lines = [
        f"// written by tests/scan/chains.py from {' and '.join(sources)}",
        f"localparam int CAPTURE_FLOPS = {longest};",
        f"logic [CAPTURE_FLOPS-1:0] capture_value [{max(chain_count, 1)}];",
        f"logic [CAPTURE_FLOPS-1:0] capture_parity [{max(chain_count, 1)}];",
        "",
        "task automatic capture_sample();",
    ]
    for index, trace in sorted(traces.items()):
        for position, (cell, _) in enumerate(trace["cells"]):
            reference = ".".join(["dut"] + [verilog_name(part) for part in cell] + ["D"])
            lines.append(f"  capture_value[{index}][{position}] = {reference};")
    lines += ["endtask", "", "task automatic capture_parities();"]
    for index, trace in sorted(traces.items()):
        bits = "".join(str(parity % 2) for _, parity in reversed(trace["cells"]))
        if bits:
            lines.append(f"  capture_parity[{index}] = {len(bits)}'b{bits};")
    lines += ["endtask", ""]
    with open(path, "w") as out:
        out.write("\n".join(lines))


def scan_flops(module):
    return {name for name, (master, _) in module.instances.items() if SCAN_FLOP.match(master)}


def main():
    parser = argparse.ArgumentParser(description="trace every scan chain of the netlists from scan_out to scan_in")
    parser.add_argument("--top", required=True)
    parser.add_argument("--slice", required=True)
    parser.add_argument("--cells", required=True, action="append")
    parser.add_argument("--top-module", default="pqd_top")
    parser.add_argument("--slice-module", default="pqd_slice")
    parser.add_argument("--out", required=True)
    parser.add_argument("--capture", required=True)
    args = parser.parse_args()
    sources = (args.top, args.slice)

    errors = []
    modules = {}
    try:
        for path in (args.slice, args.top):
            modules.update(Parser(path).modules())
        for name in (args.top_module, args.slice_module):
            if name not in modules:
                raise NetlistError(f"no module {name} in the netlists")
        design = Design(modules, cell_outputs(args.cells), "scan_in", "scan_out")
        top = modules[args.top_module]
        chain_count = len(top.bits("scan_out"))
        if len(top.bits("scan_in")) != chain_count:
            raise NetlistError("scan_in and scan_out differ in width")
    except (NetlistError, OSError) as error:
        print(f"chains: {error}")
        with open(args.out, "w") as out:
            out.write("")
        write_capture(args.capture, 0, {}, sources)
        sys.exit(1)

    # top chains, with each slice chain traced once inside the slice
    expected = {}
    traces = {}
    used_flops = {}
    used_segments = {}
    for index in range(chain_count):
        try:
            trace = design.chain(args.top_module, index)
        except NetlistError as error:
            errors.append(str(error))
            expected[index] = (0, 0)
            continue
        if trace["start"] != index:
            errors.append(f"scan_out[{index}] is fed from scan_in[{trace['start']}]")
        traces[index] = trace
        for flop in trace["flops"]:
            used_flops[flop] = used_flops.get(flop, 0) + 1
        for segment in trace["segments"]:
            used_segments[segment] = used_segments.get(segment, 0) + 1
        expected[index] = (trace["length"], trace["inversions"] % 2)
        where = ", ".join(f"{name} chain {bit}" for name, bit in trace["segments"]) or f"{args.top_module}"
        print(f"chain {index}: {trace['length']} flops, {trace['inversions']} inversions, through {where}")

    # every scan flop on exactly one chain
    for name in (args.top_module, args.slice_module):
        module = modules[name]
        flops = scan_flops(module)
        if name == args.top_module:
            counts = used_flops
        else:
            counts = {}
            for bit in [bit for _, bit in module.bits("scan_out")]:
                try:
                    for flop in design.chain(name, bit)["flops"]:
                        counts[flop] = counts.get(flop, 0) + 1
                except NetlistError as error:
                    if str(error) not in errors:
                        errors.append(str(error))
        missing = sorted(flops - set(counts))
        repeated = sorted(flop for flop, count in counts.items() if count > 1)
        print(f"{name}: {len(flops)} scan flops, {len(flops) - len(missing)} on chains")
        if missing:
            errors.append(f"{name}: {len(missing)} scan flops on no chain, among them {missing[:3]}")
        if repeated:
            errors.append(f"{name}: {len(repeated)} scan flops on more than one chain, among them {repeated[:3]}")

    slices = [name for name, (master, _) in top.instances.items() if master == args.slice_module]
    slice_chains = len(modules[args.slice_module].bits("scan_out"))
    for name in sorted(slices):
        for bit in range(slice_chains):
            count = used_segments.get((name, bit), 0)
            if count != 1:
                errors.append(f"chain {bit} of {name} lies on {count} top chains")

    with open(args.out, "w") as out:
        for index in range(chain_count):
            length, parity = expected[index]
            out.write(f"{index} {length} {parity}\n")
    write_capture(args.capture, chain_count, traces, sources)

    for error in dict.fromkeys(errors):
        print(f"chains: {error}")
    if errors:
        sys.exit(1)


if __name__ == "__main__":
    main()
