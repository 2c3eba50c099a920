#!/usr/bin/env python3
import argparse
import json
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|//[^\n]*|/\*.*?\*/|\S",
                   re.S)

BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF[HL]")
MUXED_FLOP = re.compile(r"^DFFASRHQN")
CHAIN_FLOP = re.compile(r"^(SDF[HL]|DFFASRHQN)")
LATCH = re.compile(r"^(DLL|DHL)")
PLAIN_FLOP = re.compile(r"^DFF(?!ASRHQN)")
GATE = re.compile(r"^AND2")
MUX = re.compile(r"^AO22")


class TraceError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = {}
        self.aliases = {}


def bit_range(tokens, position):
    if tokens[position] != "[":
        return None, position
    msb = int(tokens[position + 1])
    lsb = int(tokens[position + 3])
    return (msb, lsb), position + 5


def parse(path, modules, ports_only=False):
    with open(path) as handle:
        text = handle.read()
    tokens = [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]
    position = 0
    count = len(tokens)
    while position < count:
        if tokens[position] != "module":
            position += 1
            continue
        module = Module(tokens[position + 1])
        position += 2
        if ports_only:
            while tokens[position] != "endmodule":
                if tokens[position] in ("input", "output", "inout"):
                    position = parse_ports(tokens, position, module)
                else:
                    position += 1
        else:
            while tokens[position] != ";":
                position += 1
            position += 1
            while tokens[position] != "endmodule":
                position = parse_item(tokens, position, module)
        modules[module.name] = module
        position += 1


# Port declarations of a cell model, in either header style
def parse_ports(tokens, position, module):
    direction = tokens[position]
    position += 1
    while tokens[position] in ("wire", "reg", "logic", "signed"):
        position += 1
    width, position = bit_range(tokens, position)
    while True:
        name = tokens[position]
        if width is not None:
            module.ranges[name] = width
        module.direction[name] = direction
        module.ports.append(name)
        position += 1
        if tokens[position] != "," or tokens[position + 1] in ("input", "output", "inout"):
            return position
        position += 1


def parse_item(tokens, position, module):
    keyword = tokens[position]
    if keyword in ("input", "output", "inout", "wire", "reg", "logic", "supply0", "supply1", "tri"):
        position += 1
        while tokens[position] in ("wire", "reg", "logic", "signed"):
            position += 1
        width, position = bit_range(tokens, position)
        while True:
            name = tokens[position]
            if width is not None:
                module.ranges[name] = width
            if keyword in ("input", "output", "inout"):
                module.direction[name] = keyword
                module.ports.append(name)
            position += 1
            while tokens[position] not in (",", ";"):
                position += 1
            if tokens[position] == ";":
                return position + 1
            position += 1
    if keyword == "assign":
        end = tokens.index(";", position)
        equals = tokens.index("=", position)
        left = expression_bits(tokens[position + 1:equals], module)
        right = expression_bits(tokens[equals + 1:end], module)
        for target, source in zip(left, right):
            module.aliases[target] = source
        return end + 1
    if keyword in ("always", "initial", "function", "task", "parameter", "localparam", "specify"):
        raise TraceError(f"{module.name}: behavioural item '{keyword}' in a netlist")
    cell = keyword
    position += 1
    if tokens[position] == "#":
        depth = 0
        while True:
            position += 1
            if tokens[position] == "(":
                depth += 1
            elif tokens[position] == ")":
                depth -= 1
                if depth == 0:
                    position += 1
                    break
    name = tokens[position]
    position += 2
    pins = {}
    while tokens[position] != ")":
        if tokens[position] == ",":
            position += 1
            continue
        if tokens[position] != ".":
            raise TraceError(f"{module.name}/{name}: connection by order is not read")
        pin = tokens[position + 1]
        depth = 0
        start = position + 3
        position += 2
        while True:
            if tokens[position] == "(":
                depth += 1
            elif tokens[position] == ")":
                depth -= 1
                if depth == 0:
                    break
            position += 1
        pins[pin] = tokens[start:position]
        position += 1
    module.instances[name] = (cell, pins)
    return tokens.index(";", position) + 1


def expression_bits(tokens, module):
    bits = []
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token in ("{", "}", ","):
            position += 1
            continue
        if token[0].isdigit():
            match = re.match(r"(\d+)'[sS]?([bB])([01xXzZ_]+)$", token)
            if match:
                digits = match.group(3).replace("_", "").rjust(int(match.group(1)), "0")
                bits.extend(f"1'b{digit}" for digit in digits[-int(match.group(1)):])
            else:
                bits.extend(["1'bx"] * int(re.match(r"\d+", token).group(0)))
            position += 1
            continue
        if position + 1 < len(tokens) and tokens[position + 1] == "[":
            if tokens[position + 3] == ":":
                msb, lsb = int(tokens[position + 2]), int(tokens[position + 4])
                step = -1 if msb >= lsb else 1
                bits.extend(f"{token}[{index}]" for index in range(msb, lsb + step, step))
                position += 6
            else:
                bits.append(f"{token}[{tokens[position + 2]}]")
                position += 4
            continue
        width = module.ranges.get(token)
        if width is None:
            bits.append(token)
        else:
            msb, lsb = width
            step = -1 if msb >= lsb else 1
            bits.extend(f"{token}[{index}]" for index in range(msb, lsb + step, step))
        position += 1
    return bits


def port_bits(module, port):
    width = module.ranges.get(port)
    if width is None:
        return [port]
    msb, lsb = width
    step = -1 if msb >= lsb else 1
    return [f"{port}[{index}]" for index in range(msb, lsb + step, step)]


class Netlist:
    def __init__(self, modules):
        self.modules = modules
        self.drivers = {}
        self.chain_cache = {}

    def connections(self, module):
        if module.name in self.drivers:
            return self.drivers[module.name]
        drivers = {}
        for name, (cell, pins) in module.instances.items():
            master = self.modules.get(cell)
            if master is None:
                continue
            for pin, expression in pins.items():
                if master.direction.get(pin) != "output":
                    continue
                master_bits = port_bits(master, pin)
                for master_bit, net in zip(master_bits, expression_bits(expression, module)):
                    if net in drivers:
                        raise TraceError(f"{module.name}: net {net} has two drivers")
                    drivers[net] = (name, master_bit)
        self.drivers[module.name] = drivers
        return drivers

    def input_net(self, module, instance, pin):
        cell, pins = module.instances[instance]
        master = self.modules[cell]
        name = pin.split("[")[0]
        if name not in pins:
            raise TraceError(f"{instance} ({cell}) has no {name} connection")
        nets = expression_bits(pins[name], module)
        bits = port_bits(master, name)
        if len(nets) != len(bits):
            raise TraceError(f"{instance} ({cell}) pin {name}: {len(nets)} nets for {len(bits)} bits")
        return nets[bits.index(pin)]

    def trace(self, module, out_bit):
        key = (module.name, out_bit)
        if key in self.chain_cache:
            return self.chain_cache[key]
        drivers = self.connections(module)
        net = out_bit
        flops = []
        latches = 0
        inversions = 0
        blocks = []
        seen = set()
        while True:
            while net in module.aliases:
                net = module.aliases[net]
            if net in seen:
                raise TraceError(f"loop at {net}")
            seen.add(net)
            if module.direction.get(net.split("[")[0]) == "input":
                break
            if net not in drivers:
                raise TraceError(f"{net} has no driver")
            instance, pin = drivers[net]
            cell = module.instances[instance][0]
            master = self.modules[cell]
            if master.instances:
                inner = self.trace(master, pin)
                flops.extend(f"{instance}/{flop}" for flop in inner["flops"])
                latches += inner["latches"]
                inversions += inner["inversions"]
                blocks.append(instance)
                net = self.input_net(module, instance, inner["scan_in"])
            elif SCAN_FLOP.match(cell):
                flops.append(instance)
                inversions += 1
                net = self.input_net(module, instance, "SI")
            elif MUXED_FLOP.match(cell):
                flops.append(instance)
                inversions += 1
                net = self.muxed_input(module, self.input_net(module, instance, "D"))
            elif LATCH.match(cell):
                latches += 1
                net = self.input_net(module, instance, "D")
            elif INVERTER.match(cell):
                inversions += 1
                net = self.input_net(module, instance, "A")
            elif BUFFER.match(cell):
                net = self.input_net(module, instance, "A")
            elif GATE.match(cell):
                net = self.gated_input(module, instance, cell)
            else:
                raise TraceError(f"chain passes through {instance} ({cell}) at {net}")
        chain = {"scan_in": net, "flops": flops[::-1], "latches": latches, "inversions": inversions,
                 "blocks": blocks[::-1]}
        self.chain_cache[key] = chain
        return chain

    # A scan output's AND2 takes test_mode on one input, through buffers
    # only, and passes the chain on the other.
    def gated_input(self, module, instance, cell):
        drivers = self.connections(module)
        chain_inputs = []
        for pin in ("A", "B"):
            net = self.input_net(module, instance, pin)
            source = net
            while True:
                while source in module.aliases:
                    source = module.aliases[source]
                if source not in drivers:
                    break
                driver, _ = drivers[source]
                if not BUFFER.match(module.instances[driver][0]):
                    break
                source = self.input_net(module, driver, "A")
            if source != "test_mode":
                chain_inputs.append(net)
        if len(chain_inputs) != 1:
            raise TraceError(f"chain passes through {instance} ({cell}), which test_mode does not enable")
        return chain_inputs[0]

    def source(self, module, net):
        drivers = self.connections(module)
        while True:
            while net in module.aliases:
                net = module.aliases[net]
            if net not in drivers:
                return net
            driver, _ = drivers[net]
            if not BUFFER.match(module.instances[driver][0]):
                return net
            net = self.input_net(module, driver, "A")

    # A register without a scan twin takes its D through an AO22 whose one
    # product is the chain and scan_en, through buffers only.
    def muxed_input(self, module, net):
        drivers = self.connections(module)
        while net in module.aliases:
            net = module.aliases[net]
        driver = drivers.get(net)
        cell = module.instances[driver[0]][0] if driver else None
        if cell is None or not MUX.match(cell):
            raise TraceError(f"no scan mux in front of the register at {net}")
        chain_inputs = []
        for data, select in (("A1", "A2"), ("A2", "A1"), ("B1", "B2"), ("B2", "B1")):
            if self.source(module, self.input_net(module, driver[0], select)) == "scan_en":
                chain_inputs.append(self.input_net(module, driver[0], data))
        if len(chain_inputs) != 1:
            raise TraceError(f"scan mux {driver[0]} ({cell}) is not selected by scan_en alone")
        return chain_inputs[0]

    # Cells that can reach a scan output in shift. A scan flop's D input is
    # left out, because scan_en selects SI, so a flop whose SE is not held
    # high captures an open input and fails.
    def cone(self, module, out_bit):
        key = ("cone", module.name, out_bit)
        if key in self.chain_cache:
            return self.chain_cache[key]
        drivers = self.connections(module)
        kept = set()
        inputs = set()
        blocks = {}
        stack = [out_bit]
        seen = set()
        while stack:
            net = stack.pop()
            while net in module.aliases:
                net = module.aliases[net]
            if net in seen:
                continue
            seen.add(net)
            if module.direction.get(net.split("[")[0]) == "input":
                inputs.add(net)
                continue
            if net not in drivers:
                continue
            instance, pin = drivers[net]
            cell, pins = module.instances[instance]
            master = self.modules[cell]
            kept.add(instance)
            if master.instances:
                inner_kept, inner_inputs, _ = self.cone(master, pin)
                blocks.setdefault(cell, set()).update(inner_kept)
                stack.extend(self.input_net(module, instance, bit) for bit in inner_inputs)
                continue
            for name in pins:
                if master.direction.get(name) != "input" or (SCAN_FLOP.match(cell) and name == "D"):
                    continue
                stack.extend(expression_bits(pins[name], module))
        result = (kept, inputs, blocks)
        self.chain_cache[key] = result
        return result

    def write_cone(self, module, kept, handle):
        handle.write(f"module {module.name} ({', '.join(module.ports)});\n")
        for port in module.ports:
            width = module.ranges.get(port)
            bits = f"[{width[0]}:{width[1]}] " if width else ""
            handle.write(f"  {module.direction[port]} {bits}{port} ;\n")
        declared = set(module.ports)
        body = []
        for name in sorted(kept):
            cell, pins = module.instances[name]
            connections = []
            for pin, expression in pins.items():
                for token in expression:
                    if (token[0].isalpha() or token[0] in "_\\") and token not in declared:
                        declared.add(token)
                        width = module.ranges.get(token)
                        bits = f"[{width[0]}:{width[1]}] " if width else ""
                        handle.write(f"  wire {bits}{token} ;\n")
                connections.append(f".{pin}({' '.join(expression)} )")
            body.append(f"  {cell} {name} ({', '.join(connections)});\n")
        for target, source in module.aliases.items():
            for bit in (target, source):
                base = bit.split("[")[0] if not bit.startswith("\\") else bit
                if base not in declared and not bit[0].isdigit():
                    declared.add(base)
                    width = module.ranges.get(base)
                    bits = f"[{width[0]}:{width[1]}] " if width else ""
                    handle.write(f"  wire {bits}{base} ;\n")
            body.append(f"  assign {target} = {source} ;\n")
        handle.writelines(body)
        handle.write("endmodule\n\n")


def index_of(bit):
    return int(bit[bit.index("[") + 1:-1])


def trace_command(arguments):
    modules = {}
    failures = []
    for path in arguments.cells:
        parse(path, modules, ports_only=True)
    netlist_modules = {}
    for path in arguments.netlist:
        parse(path, netlist_modules)
    modules.update(netlist_modules)
    top = modules.get(arguments.top)
    if top is None:
        sys.exit(f"no module {arguments.top} in {' '.join(arguments.netlist)}")
    for name, (cell, _) in top.instances.items():
        if cell not in modules:
            failures.append(f"no model of {cell} ({name})")
            break

    netlist = Netlist(modules)
    scan_out = sorted(port_bits(top, "scan_out") if "scan_out" in top.direction else [], key=index_of)
    chains = []
    for out_bit in scan_out:
        entry = {"scan_out": out_bit}
        try:
            chain = netlist.trace(top, out_bit)
            if not chain["scan_in"].startswith("scan_in["):
                raise TraceError(f"starts at port {chain['scan_in']}")
            if not chain["flops"]:
                raise TraceError("no flop")
            entry.update(scan_in=chain["scan_in"], length=len(chain["flops"]), latches=chain["latches"],
                         invert=chain["inversions"] % 2, blocks=chain["blocks"], flops=chain["flops"])
        except TraceError as error:
            entry["error"] = str(error)
        chains.append(entry)

    # Flops of every level, to find those that no chain reaches
    def registers(module, prefix, pattern):
        names = []
        for name, (cell, _) in module.instances.items():
            master = modules.get(cell)
            if master is not None and master.instances:
                names.extend(registers(master, f"{prefix}{name}/", pattern))
            elif pattern.match(cell):
                names.append(prefix + name)
        return names

    all_flops = registers(top, "", CHAIN_FLOP)
    on_chains = [flop for entry in chains for flop in entry.get("flops", [])]
    if len(set(on_chains)) != len(on_chains):
        failures.append("a flop is on two chains")
    used_inputs = [entry["scan_in"] for entry in chains if "scan_in" in entry]
    if len(set(used_inputs)) != len(used_inputs):
        failures.append("two chains share a scan_in bit")
    result = {
        "top": arguments.top,
        "expected": arguments.expected,
        "chains": chains,
        "scan_flops": len(all_flops),
        "off_chain": sorted(set(all_flops) - set(on_chains)),
        "without_scan": len(registers(top, "", PLAIN_FLOP)),
        "failures": failures,
        "ports": [(port, top.direction[port], port_bits(top, port)) for port in top.ports],
    }
    with open(arguments.output, "w") as handle:
        json.dump(result, handle)

    kept = set()
    blocks = {}
    for out_bit in scan_out:
        top_kept, _, top_blocks = netlist.cone(top, out_bit)
        kept |= top_kept
        for cell, names in top_blocks.items():
            blocks.setdefault(cell, set()).update(names)
    with open(arguments.cone, "w") as handle:
        for cell, names in blocks.items():
            netlist.write_cone(modules[cell], names, handle)
        netlist.write_cone(top, kept, handle)


def testbench_command(arguments):
    with open(arguments.chains) as handle:
        traced = json.load(handle)
    chains = [entry for entry in traced["chains"] if "error" not in entry]
    lines = []

    # Ports
    connections = []
    for port, direction, bits in traced["ports"]:
        width = len(bits)
        if port in ("core_clk", "test_mode", "scan_en", "scan_in", "scan_out"):
            connections.append(f".{port}({port})")
        elif direction == "input" and port.endswith(("rst_n", "resetn")):
            connections.append(f".{port}({width}'b{'1' * width})")
        elif direction == "input":
            connections.append(f".{port}({width}'b0)")
        else:
            connections.append(f".{port}()")
    scan_width = next(len(bits) for port, _, bits in traced["ports"] if port == "scan_in")
    lines.append(f"localparam int SCAN_WIDTH = {scan_width};")
    lines.append(f"localparam int CHAINS = {max(len(chains), 1)};")
    padded = chains or [{"scan_in": "scan_in[0]", "scan_out": "scan_out[0]", "length": 0, "invert": 0}]
    lines.append("localparam int SCAN_IN_BIT [CHAINS] = '{"
                 + ", ".join(str(index_of(entry["scan_in"])) for entry in padded) + "};")
    lines.append("localparam int SCAN_OUT_BIT [CHAINS] = '{"
                 + ", ".join(str(index_of(entry["scan_out"])) for entry in padded) + "};")
    lines.append("localparam int LENGTH [CHAINS] = '{"
                 + ", ".join(str(entry["length"]) for entry in padded) + "};")
    lines.append("localparam bit INVERT [CHAINS] = '{"
                 + ", ".join(str(entry["invert"]) for entry in padded) + "};")
    lines.append(f"localparam int LONGEST = {max(entry['length'] for entry in padded)};")
    lines.append("`define SCAN_DUT " + traced["top"] + " dut (" + ", ".join(connections) + ");")
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def report_command(arguments):
    with open(arguments.chains) as handle:
        traced = json.load(handle)
    simulated = {}
    finished = False
    try:
        with open(arguments.log) as handle:
            for line in handle:
                fields = line.split()
                if fields[:1] == ["CHAIN"]:
                    simulated[f"scan_out[{fields[2]}]"] = (int(fields[4]), fields[6])
                elif fields[:1] == ["SHIFTED"]:
                    finished = True
    except OSError:
        pass

    failures = list(traced["failures"])
    rows = []
    for entry in traced["chains"]:
        through = ", ".join(entry.get("blocks", [])) or "-"
        if "error" in entry:
            rows.append((entry["scan_out"], "-", through, "-", "-", "-", "FAIL", entry["error"]))
            continue
        errors, first = simulated.get(entry["scan_out"], (None, "-"))
        if errors is None:
            verdict, note = "FAIL", "not simulated"
        elif errors:
            verdict, note = "FAIL", f"{errors} wrong bits, first at cycle {first}"
        else:
            verdict, note = "PASS", ""
        rows.append((entry["scan_out"], entry["scan_in"], through, str(entry["length"]), str(entry["latches"]),
                     "inverting" if entry["invert"] else "true", verdict, note))
    if len(traced["chains"]) != traced["expected"]:
        failures.append(f"{len(traced['chains'])} chains for {traced['expected']} expected")
    if not finished:
        failures.append("the simulation did not finish")
    if traced["off_chain"]:
        failures.append(f"{len(traced['off_chain'])} scan flops on no chain, first {traced['off_chain'][0]}")

    header = ("chain", "scan_in", "through", "flops", "lockups", "polarity", "result", "note")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    table = [" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in [header] + rows]
    with open(arguments.table, "w") as handle:
        handle.write("\n".join(table) + "\n")
    print("\n".join(table))

    failed = [row[0] for row in rows if row[6] != "PASS"]
    lengths = [int(row[3]) for row in rows if row[3] != "-"]
    figures = (f"{len(rows)} chains of {traced['expected']}, "
               f"{sum(lengths)} flops of {traced['scan_flops']}, "
               f"lengths {min(lengths, default=0)} to {max(lengths, default=0)}, "
               f"{traced['without_scan']} registers without scan")
    if failed or failures:
        reasons = failures + ([f"{len(failed)} chains failed, first {failed[0]}"] if failed else [])
        print(f"FAIL scan_shift/{arguments.level}: {'; '.join(reasons)}; {figures}")
        return 1
    print(f"PASS scan_shift/{arguments.level}: {figures}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    trace = commands.add_parser("trace")
    trace.add_argument("--top", required=True)
    trace.add_argument("--expected", type=int, required=True)
    trace.add_argument("--cells", nargs="+", required=True)
    trace.add_argument("--netlist", nargs="+", required=True)
    trace.add_argument("--output", required=True)
    trace.add_argument("--cone", required=True)
    testbench = commands.add_parser("testbench")
    testbench.add_argument("--chains", required=True)
    testbench.add_argument("--output", required=True)
    report = commands.add_parser("report")
    report.add_argument("--level", required=True)
    report.add_argument("--chains", required=True)
    report.add_argument("--log", required=True)
    report.add_argument("--table", required=True)
    arguments = parser.parse_args()
    if arguments.command == "trace":
        trace_command(arguments)
    elif arguments.command == "testbench":
        testbench_command(arguments)
    else:
        sys.exit(report_command(arguments))


if __name__ == "__main__":
    main()
