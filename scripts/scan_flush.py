#!/usr/bin/env python3
import argparse
import re
import shutil
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

# no bytecode cache in the source tree
sys.dont_write_bytecode = True

from xcheck import FLAVOUR, cell_models, kit_models

PROJECT = Path(__file__).resolve().parent.parent
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|\S")
MAX_CHAINS = 9
MAX_LENGTH = 16384


class Failure(Exception):
    pass


def say(message):
    print(f"scan_flush: {message}")


def tokens_of(text):
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"^\s*`[^\n]*", " ", text, flags=re.M)
    for match in TOKEN.finditer(text):
        token = match.group(0)
        yield token[1:] if token.startswith("\\") else token


def statements(tokens):
    statement = []
    for token in tokens:
        if token == ";":
            yield statement
            statement = []
        elif token in ("endmodule", "endprimitive") and not statement:
            yield [token]
        else:
            statement.append(token)


def constant_bits(token):
    width, value = token.split("'")
    if value[0] in "sS":
        value = value[1:]
    base = value[0].lower()
    digits = value[1:].replace("_", "").lower()
    if base == "d":
        bits = bin(int(digits))[2:]
    else:
        size = {"b": 1, "o": 3, "h": 4}[base]
        bits = "".join(digit * size if digit in "xz?" else bin(int(digit, 16))[2:].zfill(size)
                       for digit in digits)
    size = int(width) if width else 32
    fill = bits[0] if bits[0] in "xz?" else "0"
    bits = bits.rjust(size, fill)[-size:]
    return [f"1'b{bit}" for bit in bits]


class Netlist:
    def __init__(self, paths, top):
        self.ranges = {}
        self.directions = {}
        self.instances = {}
        self.parent = {}
        module_names = []
        current = None
        for path in paths:
            for statement in statements(tokens_of(path.read_text())):
                if not statement:
                    continue
                if statement[0] == "module":
                    module_names.append(statement[1])
                    current = statement[1]
                elif statement[0] == "endmodule":
                    current = None
                elif current == top:
                    self.statement(statement)
        if top not in module_names:
            raise Failure(f"no module {top} in the netlist")
        if len(module_names) > 1:
            raise Failure(f"the netlist has {len(module_names)} modules, a flat netlist is expected")

    def root(self, net):
        path = []
        while self.parent.get(net, net) != net:
            path.append(net)
            net = self.parent[net]
        for step in path:
            self.parent[step] = net
        return net

    def join(self, first, second):
        first = self.root(first)
        second = self.root(second)
        if first != second:
            if second.startswith("1'b"):
                first, second = second, first
            self.parent[second] = first

    def bits(self, tokens):
        # one expression of a connection or an assignment, most significant bit first
        if not tokens:
            return []
        if tokens[0] == "{":
            parts = []
            depth = 0
            part = []
            for token in tokens[1:-1]:
                if token in "{[(":
                    depth += 1
                elif token in "}])":
                    depth -= 1
                if token == "," and depth == 0:
                    parts.append(part)
                    part = []
                else:
                    part.append(token)
            parts.append(part)
            return [bit for part in parts for bit in self.bits(part)]
        if "'" in tokens[0]:
            return constant_bits(tokens[0])
        name = tokens[0]
        if len(tokens) == 4 and tokens[1] == "[" and tokens[3] == "]":
            return [f"{name}[{tokens[2]}]"]
        if len(tokens) == 6 and tokens[1] == "[" and tokens[3] == ":":
            high, low = int(tokens[2]), int(tokens[4])
            return [f"{name}[{bit}]" for bit in self.span(high, low)]
        if len(tokens) == 1:
            if name in self.ranges:
                high, low = self.ranges[name]
                return [f"{name}[{bit}]" for bit in self.span(high, low)]
            return [name]
        raise Failure(f"cannot read the expression {' '.join(tokens)}")

    @staticmethod
    def span(high, low):
        step = -1 if high >= low else 1
        return list(range(high, low + step, step))

    def statement(self, statement):
        keyword = statement[0]
        if keyword in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
            names = statement[1:]
            declared = None
            if names and names[0] == "[":
                close = names.index("]")
                declared = (int(names[1]), int(names[3]))
                names = names[close + 1:]
            for name in names:
                if name == ",":
                    continue
                if declared is not None:
                    self.ranges[name] = declared
                if keyword in ("input", "output", "inout"):
                    self.directions[name] = keyword
            return
        if keyword == "assign":
            equals = statement.index("=")
            left = self.bits(statement[1:equals])
            right = self.bits(statement[equals + 1:])
            if len(left) != len(right):
                raise Failure(f"assignment of unequal widths: {' '.join(statement)}")
            for first, second in zip(left, right):
                self.join(first, second)
            return

        # an instance with named connections
        cell = keyword
        position = 1
        if statement[position] == "#":
            raise Failure(f"parameterized instance of {cell} in a gate-level netlist")
        name = statement[position]
        body = statement[position + 2:-1]
        connections = {}
        index = 0
        while index < len(body):
            if body[index] == ",":
                index += 1
                continue
            if body[index] != ".":
                raise Failure(f"instance {name} of {cell} has connections by position")
            pin = body[index + 1]
            depth = 0
            end = index + 2
            while True:
                if body[end] == "(":
                    depth += 1
                elif body[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            connections[pin] = body[index + 3:end]
            index = end + 1
        self.instances[name] = (cell, connections)


def cell_kinds():
    # pin directions and the function of buffers and inverters come from the kit's models
    pins = {}
    kinds = {}
    for path in kit_models():
        text = path.read_text()
        for match in re.finditer(r"^module\s+(\w+)\s*\(([^)]*)\);(.*?)^endmodule", text, re.S | re.M):
            name, body = match.group(1), match.group(3)
            body = body.split("specify")[0]
            directions = {}
            for direction, names in re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.M):
                for pin in names.split(","):
                    directions[pin.strip()] = direction
            pins[name] = directions
            gates = re.findall(r"^\s*(\w+)\s*\(", body, re.M)
            inputs = [pin for pin, direction in directions.items() if direction == "input"]
            if re.match(r"SDF[HL]x", name):
                kinds[name] = "scan"
            elif re.match(r"D[HL]Lx", name):
                kinds[name] = "latch"
            elif inputs == ["A"] and gates == ["buf"]:
                kinds[name] = "buffer"
            elif inputs == ["A"] and gates == ["not"]:
                kinds[name] = "inverter"
            elif name.startswith("ICG"):
                kinds[name] = "gate"
            elif sorted(inputs) == ["A", "B"] and gates == ["and"]:
                kinds[name] = "and2"
            else:
                kinds[name] = "logic"
    return pins, kinds


class Chains:
    def __init__(self, netlist):
        self.netlist = netlist
        self.pins, self.kinds = cell_kinds()
        self.loads = defaultdict(list)
        self.drivers = {}
        self.scan_flops = []
        self.other_flops = 0
        for name, (cell, connections) in netlist.instances.items():
            base = FLAVOUR.sub("_ASAP7_75t_R", cell)
            kind = self.kinds.get(base)
            if kind is None:
                continue
            if kind == "scan":
                self.scan_flops.append(name)
            elif re.match(r"DFF|ASYNC", base):
                self.other_flops += 1
            for pin, expression in connections.items():
                direction = self.pins[base].get(pin)
                bits = netlist.bits(expression)
                if len(bits) != 1:
                    continue
                net = netlist.root(bits[0])
                if direction == "input":
                    self.loads[net].append((name, pin))
                elif direction == "output":
                    self.drivers[net] = (name, pin)

        self.ports = defaultdict(list)
        for name, direction in netlist.directions.items():
            if direction != "output":
                continue
            for bit in netlist.bits([name]):
                self.ports[netlist.root(bit)].append(bit)

    def kind(self, instance):
        cell = self.netlist.instances[instance][0]
        return self.kinds.get(FLAVOUR.sub("_ASAP7_75t_R", cell))

    def output_net(self, instance, pin):
        cell, connections = self.netlist.instances[instance]
        bits = self.netlist.bits(connections.get(pin, []))
        return self.netlist.root(bits[0]) if len(bits) == 1 else None

    def next_stops(self, net, inverted, passed):
        # the scan inputs and scan_out bits that a net reaches through buffers, inverters and lockup latches
        stops = [("port", bit, inverted) for bit in self.ports.get(net, []) if bit.startswith("scan_out[")]
        for instance, pin in self.loads.get(net, []):
            kind = self.kind(instance)
            if kind == "scan" and pin == "SI":
                stops.append(("flop", instance, inverted))
            elif (kind in ("buffer", "inverter") and pin == "A") or (kind == "latch" and pin == "D"):
                output = self.output_net(instance, "Q" if kind == "latch" else "Y")
                if output is not None and instance not in passed:
                    passed.add(instance)
                    stops += self.next_stops(output, inverted ^ (kind == "inverter"), passed)
            elif kind == "and2" and self.port_behind(self.output_net(instance, "B" if pin == "A" else "A")) \
                    == "scan_enable":
                # the flow gates each scan_out with scan_enable, which is high while shifting
                output = self.output_net(instance, "Y")
                if output is not None and instance not in passed:
                    passed.add(instance)
                    stops += self.next_stops(output, inverted, passed)
        return stops

    def port_behind(self, net):
        # the input port that drives a net through buffers only, else None
        for _ in range(200):
            if net is None:
                return None
            ports = [name for name, direction in self.netlist.directions.items()
                     if direction == "input" and self.netlist.root(name) == net]
            if ports:
                return ports[0]
            if net not in self.drivers:
                return None
            instance, _ = self.drivers[net]
            if self.kind(instance) != "buffer":
                return None
            net = self.output_net(instance, "A")
        return None

    def clock_of(self, flop):
        # back from a clock pin through buffers, inverters and clock gates to a port
        net = self.output_net(flop, "CLK")
        for _ in range(200):
            if net is None:
                return "unconnected"
            ports = [name for name, direction in self.netlist.directions.items()
                     if direction == "input" and self.netlist.root(name) == net]
            if ports:
                return ports[0]
            if net not in self.drivers:
                return "undriven"
            instance, _ = self.drivers[net]
            kind = self.kind(instance)
            if kind in ("buffer", "inverter"):
                net = self.output_net(instance, "A")
            elif kind == "gate":
                net = self.output_net(instance, "CLK")
            else:
                return f"logic ({instance})"
        return "too deep"

    def trace(self, index):
        start = self.netlist.root(f"scan_in[{index}]")
        flops = []
        polarities = []
        inverted = False
        passed = set()
        net = start
        while True:
            stops = self.next_stops(net, inverted, passed)
            where = f"after {flops[-1]}" if flops else f"at scan_in[{index}]"
            if not stops:
                raise Failure(f"chain {index} is broken {where}: no scan input or scan_out follows")
            if len(stops) > 1:
                names = ", ".join(stop[1] for stop in stops[:4])
                raise Failure(f"chain {index} forks {where}: {names}")
            kind, name, inverted = stops[0]
            if kind == "port":
                if name != f"scan_out[{index}]":
                    raise Failure(f"chain {index} from scan_in[{index}] ends at {name}")
                return flops, polarities, inverted
            if name in flops or len(flops) >= MAX_LENGTH:
                raise Failure(f"chain {index} loops or exceeds {MAX_LENGTH} flops at {name}")
            flops.append(name)
            polarities.append(inverted)
            net = self.output_net(name, "QN")
            if net is None:
                raise Failure(f"chain {index} is broken at {name}: QN is not connected")
            inverted = not inverted


def shift_netlist(netlist, chains, top, output, cuts, observed):
    ports = {}
    for name, direction in sorted(netlist.directions.items(), key=lambda item: item[1] == "input"):
        for bit in netlist.bits([name]):
            ports[netlist.root(bit)] = bit

    def written(net):
        net = netlist.root(net)
        if net.startswith("1'b"):
            return net
        return ports.get(net, f"\\{net} ")

    # functional D inputs and clock-gate enables are cut and driven with X, so a flop that
    # does not shift, or a gate that test_enable does not hold open, shows X
    kept = set(chains.scan_flops)
    nets = []
    for flop in chains.scan_flops:
        nets += [chains.output_net(flop, pin) for pin in ("SI", "SE", "CLK")]
    nets += [netlist.root(bit) for bit in netlist.bits(["scan_out"])]
    seen = set()
    while nets:
        net = nets.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        if net not in chains.drivers:
            continue
        instance, _ = chains.drivers[net]
        if instance in kept and chains.kind(instance) == "scan":
            continue
        kept.add(instance)
        cell = netlist.instances[instance][0]
        for pin, direction in chains.pins[FLAVOUR.sub("_ASAP7_75t_R", cell)].items():
            if direction == "input" and not (chains.kind(instance) == "gate" and pin == "ENA"):
                nets.append(chains.output_net(instance, pin))

    segments = max(1, len(observed))
    lines = ["`timescale 1ns/1ps", f"module {top} ({', '.join(netlist.directions)}, segment_in, segment_out);"]
    for name, direction in netlist.directions.items():
        width = f"[{netlist.ranges[name][0]}:{netlist.ranges[name][1]}] " if name in netlist.ranges else ""
        lines.append(f"  {direction} {width}{name};")
    lines.append(f"  input [{segments - 1}:0] segment_in;")
    lines.append(f"  output [{segments - 1}:0] segment_out;")
    internal = {written(net) for net in seen if not written(net).startswith("1'b") and netlist.root(net) not in ports}
    lines += [f"  wire {net};" for net in sorted(internal)]
    lines += [f"  wire \\{instance}__qn ;" for instance in sorted(kept) if chains.kind(instance) == "scan"]
    delayed = []
    for instance in sorted(kept):
        cell, connections = netlist.instances[instance]
        kind = chains.kind(instance)
        pins = []
        for pin, expression in connections.items():
            bits = netlist.bits(expression)
            if (kind == "scan" and pin == "D") or (kind == "gate" and pin == "ENA"):
                pins.append(f".{pin}(1'bx)")
            elif kind == "scan" and pin == "QN" and len(bits) == 1:
                # the kit's models switch QN in the same instant as the clock edge, and the tree's
                # buffers reach flops one evaluation step apart, so a flop on a deeper leaf would
                # take its neighbour's new value: QN is delayed by 1 ns, as by a clock-to-output time
                pins.append(f".{pin}(\\{instance}__qn )")
                delayed.append(f"  assign #1 {written(bits[0])} = \\{instance}__qn ;")
            elif kind == "scan" and pin == "SI" and instance in cuts:
                pins.append(f".{pin}(segment_in[{cuts[instance]}])")
            elif len(bits) == 1:
                pins.append(f".{pin}({written(bits[0])})")
        lines.append(f"  {cell} \\{instance}  ({', '.join(pins)});")
    lines += delayed
    for bit in netlist.bits(["scan_out"]):
        if ports.get(netlist.root(bit)) != bit:
            lines.append(f"  assign {bit} = {written(bit)};")
    for index, net in enumerate(observed):
        lines.append(f"  assign segment_out[{index}] = {written(net)};")
    lines.append("endmodule")
    output.write_text("\n".join(lines) + "\n")
    return len(kept)


def read_chain_file(path):
    order = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        order[int(fields[0])] = fields[1:]
    return order


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation through every chain")
    parser.add_argument("netlist", type=Path, nargs="+", help="flat gate-level netlist files")
    parser.add_argument("--top", default="eye_tracker")
    parser.add_argument("--chains", type=int, default=MAX_CHAINS,
                        help="chains expected on scan_in[0] upwards")
    parser.add_argument("--chain-file", type=Path,
                        help="expected flop order: a line per chain, its index, then its flops from scan_in")
    parser.add_argument("--extra", type=int, default=64, help="cycles compared beyond the longest chain")
    parser.add_argument("--segment", type=int, default=0,
                        help="flush segments of this many flops at once instead of whole chains")
    parser.add_argument("--out", type=Path, default=PROJECT / "build/checks/scan")
    arguments = parser.parse_args()

    bench = PROJECT / "tests/scan/scan_flush_tb.sv"
    try:
        for tool in ("iverilog", "vvp"):
            if shutil.which(tool) is None:
                raise Failure(f"{tool} is not on PATH")
        for path in arguments.netlist + [bench]:
            if not path.is_file():
                raise Failure(f"{path} is missing")
        if not 1 <= arguments.chains <= MAX_CHAINS:
            raise Failure(f"--chains must lie between 1 and {MAX_CHAINS}")

        # chains from the netlist
        netlist = Netlist(arguments.netlist, arguments.top)
        chains = Chains(netlist)
        say(f"{' '.join(str(path) for path in arguments.netlist)}: {len(netlist.instances)} instances, "
            f"{len(chains.scan_flops)} scan flops, {chains.other_flops} other flops")
        traced = [chains.trace(index) for index in range(arguments.chains)]
        on_chains = sum(len(flops) for flops, _, _ in traced)
        for index, (flops, _, inverted) in enumerate(traced):
            say(f"chain {index}: {len(flops)} flops, clock {chains.clock_of(flops[0]) if flops else 'none'}, "
                f"{'inverting' if inverted else 'not inverting'}")
            if not flops:
                raise Failure(f"chain {index} holds no flop")
        if on_chains != len(chains.scan_flops):
            stray = sorted(set(chains.scan_flops) - {flop for flops, _, _ in traced for flop in flops})
            raise Failure(f"{len(stray)} scan flops are on no chain, for example {stray[0]}")

        if arguments.chain_file:
            if not arguments.chain_file.is_file():
                raise Failure(f"{arguments.chain_file} is missing")
            expected = read_chain_file(arguments.chain_file)
            for index, (flops, _, _) in enumerate(traced):
                if expected.get(index) != flops:
                    listed = expected.get(index, [])
                    where = next((position for position, pair in enumerate(zip(listed, flops))
                                  if pair[0] != pair[1]), min(len(listed), len(flops)))
                    raise Failure(f"chain {index} differs from {arguments.chain_file} at position {where} "
                                  f"({len(flops)} flops traced, {len(listed)} listed)")
            say(f"every chain follows {arguments.chain_file}")

        # each stream runs from a scan_in or segment_in bit to a scan_out or segment_out bit.
        # A segment input drives the SI pin of its first flop, and the segment output before
        # it shows the net that fed that pin, so every connection is still simulated.
        streams = []
        cuts = {}
        observed = []
        for index, (flops, polarities, inverted) in enumerate(traced):
            step = arguments.segment if arguments.segment > 0 else len(flops)
            starts = list(range(0, len(flops), step))
            for number, start in enumerate(starts):
                stop = starts[number + 1] if number + 1 < len(starts) else len(flops)
                source = index if start == 0 else MAX_CHAINS + cuts[flops[start]]
                source_polarity = False if start == 0 else polarities[start]
                if stop < len(flops):
                    cuts[flops[stop]] = len(observed)
                    sink = MAX_CHAINS + len(observed)
                    sink_polarity = polarities[stop]
                    observed.append(chains.output_net(flops[stop], "SI"))
                else:
                    sink = index
                    sink_polarity = inverted
                streams.append((source, sink, stop - start, source_polarity != sink_polarity))
        if observed:
            say(f"chains flushed in {len(streams)} segments of at most {arguments.segment} flops")

        # simulation
        out = arguments.out
        out.mkdir(parents=True, exist_ok=True)
        shift_path = out / "shift.v"
        kept = shift_netlist(netlist, chains, arguments.top, shift_path, cuts, observed)
        say(f"{kept} of {len(netlist.instances)} instances can act on shifting and are simulated")
        cells_path = out / "cells.v"
        used, missing = cell_models([shift_path], cells_path)
        if missing:
            raise Failure(f"no model for {len(missing)} cells: {' '.join(missing[:10])}")
        simulation = out / "scan_flush.vvp"
        command = (["iverilog", "-g2012", "-s", "scan_flush_tb", "-o", str(simulation),
                    f"-Pscan_flush_tb.SEGMENTS={max(1, len(observed))}"]
                   + [str(path) for path in [shift_path, cells_path, bench]])
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=300)
        (out / "iverilog.log").write_text(result.stdout)
        if result.returncode != 0:
            print(result.stdout[-3000:])
            raise Failure("Icarus could not build the simulation")

        longest = max(length for _, _, length, _ in streams)
        plusargs = [f"+streams={len(streams)}", f"+cycles={longest + arguments.extra}"]
        for index, (source, sink, length, inverted) in enumerate(streams):
            plusargs += [f"+source{index}={source}", f"+sink{index}={sink}",
                         f"+length{index}={length}", f"+invert{index}={int(inverted)}"]
        result = subprocess.run(["vvp", "-n", str(simulation)] + plusargs, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=600)
        (out / "vvp.log").write_text(result.stdout)
        lines = result.stdout.splitlines()
        for line in lines:
            if line.startswith("scan_flush:"):
                print(line)
        if result.returncode != 0 or "SCAN FLUSH PASS" not in lines:
            raise Failure("the shift simulation did not pass")
    except Failure as failure:
        say(str(failure))
        print("SCAN FLUSH FAIL")
        sys.exit(1)
    except subprocess.TimeoutExpired:
        say("a tool timed out")
        print("SCAN FLUSH FAIL")
        sys.exit(1)
    print("SCAN FLUSH PASS")


if __name__ == "__main__":
    main()
