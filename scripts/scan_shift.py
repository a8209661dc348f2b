#!/usr/bin/env python3
import argparse
import fnmatch
import os
import random
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "port"))
import netlist  # noqa: E402

DIRECTIONS = ("input", "output", "inout")
NET_TYPES = ("wire", "tri", "supply0", "supply1")
BUFFER = re.compile(r"sg13g2_(buf_\d+|dlygate4sd\d_\d+)$")
CELL_OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
CONSTANT = re.compile(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)$")
BENCH = "scan_shift_bench"
MARGIN = 64


class ScanError(Exception):
    pass


# NETLIST
# Ports, vectors, instances with their pin connections and assigns of every
# module, read from the structural netlists that OpenROAD and Yosys write.

class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self.by_name = None

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def port_bits(self, direction):
        return [bit for port in self.ports if self.directions[port] == direction for bit in self.bits(port)]


def read_netlists(paths):
    modules = {}
    for path in paths:
        try:
            with open(path) as handle:
                text = netlist._strip(handle.read())
        except (OSError, UnicodeDecodeError) as error:
            raise ScanError(f"{path}: cannot read ({error})")
        tokens = []
        line = 1
        last = 0
        for match in netlist.TOKEN.finditer(text):
            line += text.count("\n", last, match.start())
            last = match.start()
            tokens.append((match.group(0), line))
        read_modules(tokens, path, modules)
    return modules


def read_modules(tokens, path, modules):
    position = 0
    current = None
    found = False
    while position < len(tokens):
        token, line = tokens[position]
        if current is None:
            if token != "module" or position + 1 >= len(tokens):
                raise ScanError(f"{path}:{line}: expected 'module', found '{token}'")
            name = netlist._name(tokens[position + 1][0])
            if name in modules:
                raise ScanError(f"{path}:{line}: module {name} is defined twice")
            current = modules[name] = Module(name, path)
            end = statement_end(tokens, position, path)
            header = [text for text, _ in tokens[position + 2:end]]
            if header and (header[0] != "(" or header[-1] != ")"):
                raise ScanError(f"{path}:{line}: cannot parse the header of module {name}")
            current.ports = [netlist._name(item) for item in header[1:-1] if item != ","]
            if not all(netlist._is_name(item) for item in header[1:-1] if item != ","):
                raise ScanError(f"{path}:{line}: module {name} has a port list in ANSI style")
            found = True
            position = end + 1
            continue
        if token == "endmodule":
            missing = [port for port in current.ports if port not in current.directions]
            if missing:
                raise ScanError(f"{path}:{line}: module {current.name} declares no direction for {missing[0]}")
            current = None
            position += 1
            continue
        end = statement_end(tokens, position, path)
        statement = [text for text, _ in tokens[position:end]]
        read_statement(current, statement, path, line)
        position = end + 1
    if current is not None:
        raise ScanError(f"{path}: ends inside module {current.name}")
    if not found:
        raise ScanError(f"{path}: no module found")


def statement_end(tokens, position, path):
    try:
        return netlist._statement_end(tokens, position, path)
    except netlist.NetlistError as error:
        raise ScanError(str(error))


def read_statement(module, statement, path, line):
    keyword = statement[0]

    # DECLARATIONS
    if keyword in DIRECTIONS or keyword in NET_TYPES:
        index = 1
        if index < len(statement) and statement[index] in ("wire", "reg"):
            index += 1
        span = None
        if index < len(statement) and statement[index] == "[":
            if index + 4 >= len(statement) or statement[index + 2] != ":" or statement[index + 4] != "]":
                raise ScanError(f"{path}:{line}: cannot parse the range of '{' '.join(statement[:8])}'")
            span = (int(statement[index + 1]), int(statement[index + 3]))
            index += 5
        names = statement[index:]
        if not names or any(not netlist._is_name(name) for name in names[::2]) or any(
                comma != "," for comma in names[1::2]):
            raise ScanError(f"{path}:{line}: cannot parse '{' '.join(statement[:8])}'")
        for name in names[::2]:
            name = netlist._name(name)
            if span is not None:
                module.ranges[name] = span
            if keyword in DIRECTIONS:
                module.directions[name] = keyword
        return

    # ASSIGNS
    if keyword == "assign":
        if "=" not in statement:
            raise ScanError(f"{path}:{line}: cannot parse '{' '.join(statement[:8])}'")
        split = statement.index("=")
        module.assigns.append((statement[1:split], statement[split + 1:], line))
        return

    # INSTANCES
    cell = netlist._name(keyword)
    index = 1
    if index < len(statement) and statement[index] == "#":
        raise ScanError(f"{path}:{line}: instance of {cell} has parameters")
    if index + 1 >= len(statement) or not netlist._is_name(keyword) or not netlist._is_name(statement[index]):
        raise ScanError(f"{path}:{line}: cannot parse '{' '.join(statement[:6])} ...'")
    name = netlist._name(statement[index])
    body = statement[index + 1:]
    if body[0] != "(" or body[-1] != ")":
        raise ScanError(f"{path}:{line}: instance {name} has no connection list")
    pins = {}
    position = 1
    while position < len(body) - 1:
        if body[position] != "." or position + 2 >= len(body) or body[position + 2] != "(":
            raise ScanError(f"{path}:{line}: instance {name} has a connection that is not by name")
        pin = netlist._name(body[position + 1])
        depth = 0
        for close in range(position + 2, len(body)):
            depth += {"(": 1, ")": -1}.get(body[close], 0)
            if depth == 0:
                break
        pins[pin] = body[position + 3:close]
        position = close + 1
        if position < len(body) - 1:
            if body[position] != ",":
                raise ScanError(f"{path}:{line}: cannot parse the connections of instance {name}")
            position += 1
    module.instances.append((name, cell, pins, line))


def expand(module, tokens, line):
    """Bits of a net expression, most significant first."""
    if not tokens:
        return []
    if tokens[0] == "{":
        if tokens[-1] != "}":
            raise ScanError(f"{module.path}:{line}: cannot parse '{' '.join(tokens[:8])}'")
        bits = []
        part = []
        depth = 0
        for token in tokens[1:-1] + [","]:
            if token == "," and depth == 0:
                bits += expand(module, part, line)
                part = []
                continue
            depth += {"{": 1, "}": -1}.get(token, 0)
            part.append(token)
        return bits
    constant = CONSTANT.match(tokens[0]) if len(tokens) == 1 else None
    if constant:
        width = int(constant.group(1) or 32)
        base = {"b": 2, "o": 8, "d": 10, "h": 16}[constant.group(2).lower()]
        digits = constant.group(3).replace("_", "")
        if re.search(r"[xXzZ?]", digits):
            return ["1'bx"] * width
        value = int(digits, base)
        return [f"1'b{(value >> index) & 1}" for index in range(width - 1, -1, -1)]
    name = netlist._name(tokens[0])
    if len(tokens) == 1 and netlist._is_name(tokens[0]):
        return module.bits(name)
    if len(tokens) == 4 and tokens[1] == "[" and tokens[3] == "]":
        return [f"{name}[{int(tokens[2])}]"]
    if len(tokens) == 6 and tokens[1] == "[" and tokens[3] == ":" and tokens[5] == "]":
        high, low = int(tokens[2]), int(tokens[4])
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    raise ScanError(f"{module.path}:{line}: cannot parse '{' '.join(tokens[:8])}'")


def pin_bits(module, cell_module, pin, tokens, line):
    bits = expand(module, tokens, line)
    names = cell_module.bits(pin) if cell_module else [pin]
    if cell_module and len(bits) != len(names):
        raise ScanError(f"{module.path}:{line}: pin {pin} of {cell_module.name} has {len(names)} bits, "
                        f"{len(bits)} connected")
    if not cell_module and len(bits) > 1:
        return [(f"{pin}[{len(bits) - 1 - index}]", bit) for index, bit in enumerate(bits)]
    return list(zip(names, bits))


# CHAIN FILES

def read_chains(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise ScanError(f"{path}: cannot read ({error})")
    chains = []
    remaining = 0
    for number, text in enumerate(lines, 1):
        if remaining:
            if len(text.split()) != 1:
                raise ScanError(f"{path}:{number}: expected an instance name, found '{text}'")
            chains[-1]["members"].append(text.strip())
            remaining -= 1
            continue
        header = re.fullmatch(r"chain (\d+) (\S+) (\S+) (\S+) (\d+)", text.strip())
        if not header:
            raise ScanError(f"{path}:{number}: cannot parse '{text}'")
        index, clock, scan_in, scan_out, length = header.groups()
        chains.append({"index": int(index), "clock": clock, "in": scan_in, "out": scan_out,
                       "length": int(length), "members": []})
        remaining = int(length)
        if remaining == 0:
            raise ScanError(f"{path}:{number}: chain {index} is empty")
    if remaining:
        raise ScanError(f"{path}: chain {chains[-1]['index']} ends {remaining} names short")
    if not chains:
        raise ScanError(f"{path}: no chain found")
    return chains


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def check_inventory(module, chains, path, scan_cell):
    errors = []
    cells = {name: cell for name, cell, _, _ in module.instances}
    flops = {name for name, cell in cells.items() if fnmatch.fnmatchcase(cell, scan_cell)}
    listed = {}
    for chain in chains:
        for member in chain["members"]:
            name = plain(member)
            if name in listed:
                errors.append(f"{path}: {name} is in chain {listed[name]} and chain {chain['index']}")
                continue
            listed[name] = chain["index"]
            if name not in cells:
                errors.append(f"{path}: chain {chain['index']} lists {name}, which is not in module {module.name}")
            elif name not in flops:
                errors.append(f"{path}: chain {chain['index']} lists {name}, which is a {cells[name]}")
    total = sum(chain["length"] for chain in chains)
    if len(flops) != total:
        errors.append(f"{module.name} has {len(flops)} scan flops, its chains hold {total}")
    for name in sorted(flops - set(listed))[:10]:
        errors.append(f"{module.name}: scan flop {name} is in no chain")
    return errors


# BLOCK CHAINS
# A chain of a hardened block is followed from the block's pins through
# buffers and assigns to the ports of the top module.

def connectivity(module, modules):
    drivers = {}
    loads = {}
    for name, cell, pins, line in module.instances:
        cell_module = modules.get(cell)
        for pin, tokens in pins.items():
            for pin_bit, net in pin_bits(module, cell_module, pin, tokens, line):
                if cell_module:
                    direction = cell_module.directions.get(pin)
                else:
                    direction = "output" if pin in CELL_OUTPUTS else "input"
                if direction == "output":
                    drivers[net] = (name, cell, pin_bit)
                else:
                    loads.setdefault(net, []).append((name, cell, pin_bit))
    for left, right, line in module.assigns:
        left_bits = expand(module, left, line)
        right_bits = expand(module, right, line)
        if len(left_bits) != len(right_bits):
            raise ScanError(f"{module.path}:{line}: assign of {len(right_bits)} bits to {len(left_bits)}")
        for target, source in zip(left_bits, right_bits):
            drivers[target] = ("assign", "assign", source)
            loads.setdefault(source, []).append(("assign", "assign", target))
    return drivers, loads


def buffer_pin(module, name, pin):
    if module.by_name is None:
        module.by_name = {instance[0]: instance for instance in module.instances}
    _, _, pins, line = module.by_name[name]
    return expand(module, pins.get(pin, []), line)


def trace_back(top, drivers, net, inputs):
    seen = set()
    while net not in inputs:
        if net.startswith("1'b"):
            return None, f"it is tied to {net}"
        if net in seen or net not in drivers:
            return None, f"net {net} has no driver"
        seen.add(net)
        name, cell, pin = drivers[net]
        if cell == "assign":
            net = pin
        elif BUFFER.match(cell):
            source = buffer_pin(top, name, "A")
            if len(source) != 1:
                return None, f"buffer {name} has no input"
            net = source[0]
        else:
            return None, f"net {net} is driven by {name} ({cell})"
    return net, None


def trace_forward(top, loads, net, outputs):
    ends = []
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in outputs:
            ends.append(net)
        for name, cell, pin in loads.get(net, []):
            if cell == "assign":
                pending.append(pin)
            elif BUFFER.match(cell):
                pending += buffer_pin(top, name, "X")
    return ends


def block_chains(top, modules, block_files):
    errors = []
    found = []
    if not block_files:
        return found, errors
    drivers, loads = connectivity(top, modules)
    inputs = set(top.port_bits("input"))
    outputs = set(top.port_bits("output"))
    for name, cell, pins, line in top.instances:
        if cell not in block_files:
            continue
        block = modules[cell]
        connected = {}
        for pin, tokens in pins.items():
            connected.update(pin_bits(top, block, pin, tokens, line))
        for chain in block_files[cell]:
            label = f"{name} chain {chain['index']}"
            missing = [pin for pin in (chain["in"], chain["out"], chain["clock"]) if pin not in connected]
            if missing:
                errors.append(f"{label}: pin {missing[0]} of {name} is not connected")
                continue
            scan_in, problem = trace_back(top, drivers, connected[chain["in"]], inputs)
            if problem:
                errors.append(f"{label}: {chain['in']} does not come from a port, {problem}")
            clock, problem = trace_back(top, drivers, connected[chain["clock"]], inputs)
            if problem:
                errors.append(f"{label}: {chain['clock']} does not come from a port, {problem}")
            ends = trace_forward(top, loads, connected[chain["out"]], outputs)
            if len(ends) != 1:
                errors.append(f"{label}: {chain['out']} reaches {len(ends)} output ports")
            if scan_in and clock and len(ends) == 1:
                found.append({"clock": clock, "in": scan_in, "out": ends[0], "length": chain["length"],
                              "source": label})
    return found, errors


# BENCH

def write_bench(path, top, chains, cycles, resets, ties, pattern_path, dump_path, period):
    clocks = sorted({chain["clock"] for chain in chains})
    driven = {chain["in"]: index for index, chain in enumerate(chains)}
    lines = ["`timescale 1ns/1ps", "", f"module {BENCH};", ""]
    lines.append("    reg shift_clock = 1'b0;")
    lines.append(f"    reg [{len(chains) - 1}:0] shift_pattern [0:{cycles - 1}];")
    lines.append("    integer shift_cycle;")
    lines.append("    integer shift_dump;")
    connections = []
    for port in top.ports:
        direction = top.directions[port]
        span = top.ranges.get(port)
        declared = f"[{span[0]}:{span[1]}] " if span else ""
        width = abs(span[0] - span[1]) + 1 if span else 1
        if port in clocks:
            connections.append(f".{port}(shift_clock)")
            continue
        if direction == "input":
            value = 0 if port in resets else ties.get(port, 0)
            lines.append(f"    reg {declared}{port} = {width}'d{value};")
        else:
            lines.append(f"    wire {declared}{port};")
        connections.append(f".{port}({port})")
    lines += ["", f"    {top.name} dut (", "        " + ",\n        ".join(connections), "    );", ""]
    lines.append(f"    always #{period / 2:g} shift_clock = ~shift_clock;")
    lines += ["", "    initial begin", f'        $readmemb("{pattern_path}", shift_pattern);',
              f'        shift_dump = $fopen("{dump_path}", "w");']
    lines.append("        repeat (4) @(negedge shift_clock);")
    lines += [f"        {reset} = 1'b1;" for reset in resets]
    lines.append("        repeat (2) @(negedge shift_clock);")
    lines.append(f"        for (shift_cycle = 0; shift_cycle < {cycles}; shift_cycle = shift_cycle + 1) begin")
    lines.append("            @(negedge shift_clock);")
    outputs = ", ".join(chain["out"] for chain in reversed(chains))
    lines.append(f'            $fdisplay(shift_dump, "%b", {{{outputs}}});')
    for scan_in, index in driven.items():
        lines.append(f"            {scan_in} = shift_pattern[shift_cycle][{index}];")
    lines += ["        end", "        $fclose(shift_dump);", "        $finish;", "    end", "", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


# SHIFT RESULT
# out[t] is sampled just before rising edge t, while in[t] is applied, so a
# chain of L flops gives out[t] == in[t - L].

def measure(sent, seen, expected):
    cycles = len(seen)
    inverse = sent.translate(str.maketrans("01", "10"))
    for delay in [expected] + [delay for delay in range(cycles - MARGIN + 1) if delay != expected]:
        if seen[delay:] == sent[:cycles - delay]:
            return delay, None
        if seen[delay:] == inverse[:cycles - delay]:
            return None, f"inverted data after {delay} cycles"
    if expected < cycles and len(set(seen[expected:])) == 1:
        return None, f"stuck at {seen[-1]}"
    compared = cycles - expected
    wrong = [index for index in range(compared) if seen[expected + index] != sent[index]]
    return None, f"no length matches, at length {expected} {len(wrong)} of {compared} bits differ"


def simulate(args, top, chains, modules_paths):
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    for name in ("pattern.mem", "shift.out", "build.log", "run.log"):
        if os.path.exists(os.path.join(work, name)):
            os.remove(os.path.join(work, name))
    cycles = max(chain["length"] for chain in chains) + 2 * MARGIN
    generator = random.Random(args.seed)
    patterns = ["".join(generator.choice("01") for _ in range(cycles)) for _ in chains]
    pattern_path = os.path.join(work, "pattern.mem")
    dump_path = os.path.join(work, "shift.out")
    with open(pattern_path, "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(pattern[cycle] for pattern in reversed(patterns)) + "\n")
    bench = os.path.join(work, BENCH + ".sv")
    write_bench(bench, top, chains, cycles, args.reset, args.tie, pattern_path, dump_path, args.period)

    # BUILD
    objects = os.path.join(work, "obj")
    command = ["verilator", "--binary", "--timing", "-j", str(args.jobs), "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--timescale", "1ns/1ps", "--x-assign", "unique", "--x-initial", "unique",
               "-DFUNCTIONAL", "--top-module", BENCH, "--Mdir", objects, bench] + args.model + modules_paths
    started = time.time()
    with open(os.path.join(work, "build.log"), "w") as log:
        built = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=dict(os.environ, MAKEFLAGS=""))
    build_time = time.time() - started
    if built.returncode != 0:
        with open(os.path.join(work, "build.log")) as log:
            tail = log.read().splitlines()[-20:]
        raise ScanError("the bench does not build (" + os.path.join(work, "build.log") + "):\n" + "\n".join(tail))

    # RUN
    started = time.time()
    with open(os.path.join(work, "run.log"), "w") as log:
        ran = subprocess.run([os.path.join(objects, "V" + BENCH), f"+verilator+seed+{args.seed}",
                              "+verilator+rand+reset+2"], stdout=log, stderr=subprocess.STDOUT, cwd=work)
    run_time = time.time() - started
    if ran.returncode != 0:
        raise ScanError(f"the simulation stops with code {ran.returncode} ({os.path.join(work, 'run.log')})")
    try:
        with open(dump_path) as handle:
            rows = handle.read().split()
    except OSError as error:
        raise ScanError(f"the simulation wrote no result ({error})")
    if len(rows) != cycles or any(not re.fullmatch(r"[01]{%d}" % len(chains), row) for row in rows):
        raise ScanError(f"{dump_path}: expected {cycles} rows of {len(chains)} bits")
    seen = ["".join(row[len(chains) - 1 - index] for row in rows) for index in range(len(chains))]
    print(f"built in {build_time:.0f} s, {cycles} shift cycles in {run_time:.2f} s")
    return patterns, seen


# MAIN

def parse_args():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a gate-level netlist")
    parser.add_argument("--top", required=True, help="top module")
    parser.add_argument("--netlist", action="append", required=True, help="netlist, repeatable")
    parser.add_argument("--chains", action="append", required=True, metavar="MODULE=FILE",
                        help="scan_chains.txt of a module, repeatable")
    parser.add_argument("--model", action="append", default=[], help="cell or macro model, repeatable")
    parser.add_argument("--reset", action="append", default=[], help="active-low reset port, repeatable")
    parser.add_argument("--tie", action="append", default=[], metavar="PORT=VALUE",
                        help="input held at a value, repeatable; other inputs are held at 0")
    parser.add_argument("--scan-cell", default="sg13g2_sdf*")
    parser.add_argument("--period", type=float, default=40.0, help="shift clock period in ns")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--work", required=True, help="build folder")
    args = parser.parse_args()
    ties = {}
    for item in args.tie:
        port, _, value = item.partition("=")
        if not value.isdigit():
            parser.error(f"--tie {item}: expected PORT=VALUE")
        ties[port] = int(value)
    args.tie = ties
    files = {}
    for item in args.chains:
        module, _, path = item.partition("=")
        if not path:
            parser.error(f"--chains {item}: expected MODULE=FILE")
        files[module] = path
    args.chains = files
    return args


def run(args):
    errors = []
    for path in args.model:
        if not os.path.isfile(path):
            raise ScanError(f"model {path} is missing")
    modules = read_netlists(args.netlist)
    if args.top not in modules:
        raise ScanError(f"module {args.top} is in none of the netlists")
    if args.top not in args.chains:
        raise ScanError(f"no chain file for {args.top}")
    top = modules[args.top]
    for port in args.reset + list(args.tie):
        if top.directions.get(port) != "input":
            raise ScanError(f"{args.top} has no input {port}")

    # INVENTORY
    chain_files = {}
    for module, path in args.chains.items():
        if module not in modules:
            raise ScanError(f"module {module} of {path} is in none of the netlists")
        chain_files[module] = read_chains(path)
        errors += check_inventory(modules[module], chain_files[module], path, args.scan_cell)
    for module in modules.values():
        count = sum(fnmatch.fnmatchcase(cell, args.scan_cell) for _, cell, _, _ in module.instances)
        if count and module.name not in chain_files:
            errors.append(f"{module.name} has {count} scan flops and no chain file")

    # CHAINS AT THE TOP PORTS
    chains = [dict(chain, source=f"{args.top} chain {chain['index']}") for chain in chain_files[args.top]]
    blocks = {module: chains for module, chains in chain_files.items() if module != args.top}
    traced, problems = block_chains(top, modules, blocks)
    chains += traced
    errors += problems
    used = {}
    for chain in chains:
        for end, direction in (("in", "input"), ("out", "output")):
            port = chain[end]
            if port in used:
                errors.append(f"{port} serves {used[port]} and {chain['source']}")
            used[port] = chain["source"]
            if port not in top.port_bits(direction):
                raise ScanError(f"{chain['source']}: {port} is not an {direction} of {args.top}")
        if chain["clock"] not in top.port_bits("input"):
            raise ScanError(f"{chain['source']}: clock {chain['clock']} is not an input of {args.top}")
        # Test programs pair scan_in[k] with scan_out[k], so a crossed pair fails even if it shifts
        if re.sub(r"^.*?(\[\d+\])?$", r"\1", chain["in"]) != re.sub(r"^.*?(\[\d+\])?$", r"\1", chain["out"]):
            errors.append(f"{chain['source']}: {chain['in']} comes out at {chain['out']}")
    for error in errors:
        print(f"FAIL {error}")
    if not chains:
        raise ScanError("no chain reaches the ports")
    chains.sort(key=lambda chain: [int(part) if part.isdigit() else part
                                   for part in re.split(r"(\d+)", chain["in"])])

    # SHIFT
    patterns, seen = simulate(args, top, chains, [os.path.abspath(path) for path in args.netlist])
    passed = not errors
    for chain, sent, out in zip(chains, patterns, seen):
        measured, problem = measure(sent, out, chain["length"])
        if measured is not None and measured != chain["length"]:
            problem = f"length {measured}, the chain file says {chain['length']}"
        for other, pattern in zip(chains, patterns):
            if problem and other is not chain:
                delay, _ = measure(pattern, out, other["length"])
                if delay is not None:
                    problem += f", carries the data of {other['in']} after {delay} cycles"
        verdict = "FAIL" if problem else "PASS"
        passed = passed and not problem
        result = measured if measured is not None else "none"
        print(f"{chain['in']} -> {chain['out']} {chain['source']} on {chain['clock']}: "
              f"expected {chain['length']}, measured {result} {verdict}" + (f" ({problem})" if problem else ""))
    return passed


def main():
    args = parse_args()
    try:
        passed = run(args)
    except (ScanError, OSError) as error:
        print(f"FAIL {error}")
        passed = False
    print("SCAN SHIFT PASS" if passed else "SCAN SHIFT FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
