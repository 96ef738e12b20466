# Scan chain tracing for the shift simulation

import argparse
import re
import sys
from collections import defaultdict

HELD_HIGH = ("scan_mode", "scan_en")
REQUIRED_PORTS = ("scan_clk", "scan_en", "scan_mode", "scan_in", "scan_out")
MARGIN = 256


class TraceError(Exception):
    pass


# Liberty

def read_liberty(path):
    """Pin directions and functions, flop groups and clock gates of every cell."""
    group_start = re.compile(r'^\s*(\w+)\s*\(([^)]*)\)\s*\{')
    attribute = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
    cells = {}
    stack = []
    cell = None
    pin = None
    with open(path) as liberty:
        for line in liberty:
            match = group_start.match(line)
            if match:
                kind, name = match.group(1), match.group(2).strip().strip('"')
                stack.append(kind)
                depth = len(stack)
                if kind == "cell" and depth == 2:
                    cell = {"pins": {}, "ff": None, "latch": False, "clock_gate": False}
                    cells[name] = cell
                elif kind == "pin" and depth == 3 and cell is not None:
                    pin = {"direction": None, "function": None}
                    cell["pins"][name] = pin
                elif kind == "ff" and depth == 3 and cell is not None:
                    cell["ff"] = {"clocked_on": None}
                elif kind in ("latch", "statetable") and depth == 3 and cell is not None:
                    cell["latch"] = True
            else:
                stack.extend(["group"] * line.count("{"))
                match = attribute.match(line)
                if match and cell is not None:
                    key, value = match.group(1), match.group(2).strip()
                    depth = len(stack)
                    if depth == 3 and stack[-1] == "pin" and key in ("direction", "function"):
                        pin[key] = value
                    elif depth == 3 and stack[-1] == "ff" and key == "clocked_on":
                        cell["ff"]["clocked_on"] = value
                    elif depth == 2 and key == "clock_gating_integrated_cell":
                        cell["clock_gate"] = True
            for _ in range(line.count("}")):
                if stack:
                    kind = stack.pop()
                    if kind == "pin":
                        pin = None
                    if kind == "cell":
                        cell = None
    return cells


def classify(cells):
    """Name the role of each cell: scan flop, flop, buffer, inverter or other."""
    roles = {}
    for name, cell in cells.items():
        pins = cell["pins"]
        inputs = [pin for pin, data in pins.items() if data["direction"] == "input"]
        outputs = [pin for pin, data in pins.items() if data["direction"] == "output"]
        if cell["ff"] is not None:
            roles[name] = "scan_flop" if "SCD" in pins and "SCE" in pins else "flop"
        elif cell["latch"] or cell["clock_gate"]:
            roles[name] = "clock_gate" if cell["clock_gate"] else "latch"
        elif len(inputs) == 1 and len(outputs) == 1:
            function = (pins[outputs[0]]["function"] or "").replace(" ", "")
            function = function.strip("()")
            if function == inputs[0]:
                roles[name] = "buffer"
            elif function in ("!" + inputs[0], inputs[0] + "'"):
                roles[name] = "inverter"
            else:
                roles[name] = "other"
        else:
            roles[name] = "other"
    return roles


# Netlist

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{},;.:=#]")


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def identifier(token):
    return token[1:] if token.startswith("\\") else token


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise TraceError("netlist ends early")
        if expected is not None and token != expected:
            raise TraceError(f"netlist: expected '{expected}' near token {self.position}, found '{token}'")
        self.position += 1
        return token

    def skip_statement(self):
        while self.take() != ";":
            pass

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def net(self):
        """One connection: a list of bits, each (name, index), ('const', value) or None."""
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.net())
                if self.take() == "}":
                    return bits
        if token == ")":
            return [None]
        token = self.take()
        if "'" in token:
            width, value = token.split("'")
            value = value.lstrip("sS")
            base = {"b": 2, "o": 8, "d": 10, "h": 16}[value[0].lower()]
            digits = value[1:].replace("_", "")
            if re.search(r"[xXzZ?]", digits):
                return [("const", "x")] * int(width)
            number = int(digits, base)
            return [("const", (number >> bit) & 1) for bit in reversed(range(int(width)))]
        name = identifier(token)
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [(name, index) for index in range(msb, lsb + step, step)]
            self.take("]")
            return [(name, msb)]
        return [(name, None)]


def read_netlist(path, top):
    with open(path) as netlist:
        tokens = tokenize(netlist.read())
    parser = Parser(tokens)
    modules = []
    design = None
    while parser.peek() is not None:
        if parser.take() != "module":
            continue
        name = identifier(parser.take())
        modules.append(name)
        if name != top:
            while parser.take() != "endmodule":
                pass
            continue
        design = {"ports": {}, "order": [], "wires": {}, "instances": [], "assigns": []}
        parser.skip_statement()
        while True:
            token = parser.take()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire"):
                bounds = parser.range() if parser.peek() == "[" else None
                while True:
                    name = identifier(parser.take())
                    if token == "wire":
                        design["wires"][name] = bounds
                    else:
                        design["ports"][name] = (token, bounds)
                        design["order"].append(name)
                    if parser.take() == ";":
                        break
            elif token == "assign":
                left = parser.net()
                parser.take("=")
                right = parser.net()
                parser.take(";")
                design["assigns"].append((left, right))
            elif token in ("supply0", "supply1", "tri", "reg"):
                parser.skip_statement()
            else:
                cell = identifier(token)
                if parser.peek() == "#":
                    raise TraceError(f"netlist: parameters on an instance of {cell} are not supported")
                instance = identifier(parser.take())
                parser.take("(")
                pins = {}
                while parser.peek() != ")":
                    parser.take(".")
                    pin = identifier(parser.take())
                    parser.take("(")
                    pins[pin] = parser.net()
                    parser.take(")")
                    if parser.peek() == ",":
                        parser.take(",")
                parser.take(")")
                parser.take(";")
                design["instances"].append((cell, instance, pins))
    if design is None:
        raise TraceError(f"netlist: no module {top} (modules: {', '.join(modules[:5]) or 'none'})")
    if len(modules) > 1:
        raise TraceError(f"netlist: {len(modules)} modules; a flat netlist of {top} alone is expected")
    return design


def port_bits(design, name):
    direction, bounds = design["ports"][name]
    if bounds is None:
        return [(name, None)]
    msb, lsb = bounds
    step = -1 if msb >= lsb else 1
    return [(name, index) for index in range(msb, lsb + step, step)]


def bit_name(bit):
    if bit is None:
        return "(open)"
    if bit[0] == "const":
        return f"constant {bit[1]}"
    name, index = bit
    return name if index is None else f"{name}[{index}]"


# Tracing

def expand(design, bits):
    """Bits of each whole bus named in a connection."""
    expanded = []
    for bit in bits:
        if bit is not None and bit[0] != "const" and bit[1] is None:
            bounds = design["wires"].get(bit[0]) or design["ports"].get(bit[0], (None, None))[1]
            if bounds is not None:
                msb, lsb = bounds
                step = -1 if msb >= lsb else 1
                expanded.extend((bit[0], index) for index in range(msb, lsb + step, step))
                continue
        expanded.append(bit)
    return expanded


def build_drivers(design, cells, macro_outputs):
    drivers = defaultdict(list)
    for name, (direction, bounds) in design["ports"].items():
        if direction == "input":
            for bit in port_bits(design, name):
                drivers[bit].append(("port", name))
    for left, right in design["assigns"]:
        left = expand(design, left)
        right = expand(design, right)
        if len(left) != len(right):
            raise TraceError(f"netlist: assign of {bit_name(left[0])} with unequal widths")
        for target, source in zip(left, right):
            drivers[target].append(("assign", source))
    for cell, instance, pins in design["instances"]:
        for pin, bits in pins.items():
            if cell in cells:
                data = cells[cell]["pins"].get(pin)
                output = data is not None and data["direction"] == "output"
            else:
                output = pin in macro_outputs.get(cell, ())
            if output:
                for bit in expand(design, bits):
                    if bit is not None and bit[0] != "const":
                        drivers[bit].append(("cell", instance, pin))
    return drivers


def trace_chain(chain, cells, roles, drivers, instances):
    """Flops from scan_in to scan_out, the chain's inversion, and the fault that stopped the walk."""
    start = ("scan_in", chain)
    bit = ("scan_out", chain)
    inverted = False
    flops = []
    seen = set()
    for _ in range(4 * len(instances) + 16):
        reached = f"{len(flops)} flops from scan_out"
        if bit is None:
            return flops[::-1], inverted, f"open connection after {reached}"
        if bit[0] == "const":
            return flops[::-1], inverted, f"tied to {bit_name(bit)} after {reached}"
        if bit == start:
            return flops[::-1], inverted, None
        sources = drivers.get(bit, [])
        if not sources:
            return flops[::-1], inverted, f"net {bit_name(bit)} has no driver, {reached}"
        if len(sources) > 1:
            return flops[::-1], inverted, f"net {bit_name(bit)} has {len(sources)} drivers, {reached}"
        source = sources[0]
        if source[0] == "port":
            return flops[::-1], inverted, f"reaches input port {bit_name(bit)} instead of {bit_name(start)}"
        if source[0] == "assign":
            bit = source[1]
            continue
        instance, pin = source[1], source[2]
        cell, pins = instances[instance]
        role = roles.get(cell, "macro")
        if role in ("buffer", "inverter"):
            data_pin = next(name for name, data in cells[cell]["pins"].items() if data["direction"] == "input")
            inverted ^= role == "inverter"
            bit = pins.get(data_pin, [None])[0]
            continue
        if role == "scan_flop":
            if instance in seen:
                return flops[::-1], inverted, f"loops back to {instance}"
            seen.add(instance)
            clocked_on = cells[cell]["ff"]["clocked_on"] or ""
            if clocked_on.startswith("!"):
                return flops[::-1], inverted, (f"{instance} ({cell}) samples on the falling edge, "
                                               "which this check does not model")
            function = cells[cell]["pins"][pin]["function"] or ""
            inverted ^= function.endswith("_N") or function.startswith("!")
            flops.append(instance)
            bit = pins.get("SCD", [None])[0]
            continue
        return flops[::-1], inverted, (f"net {bit_name(bit)} is driven by {cell} {instance} (pin {pin}), "
                                       f"not a buffer, inverter or scan flop, {reached}")
    return flops[::-1], inverted, "walk did not end"


# Outputs

def sram_stub(path):
    """Module header, parameters and port declarations of a kit SRAM model, with outputs at 0."""
    text = open(path).read()
    text = re.sub(r"`ifdef\s+USE_POWER_PINS.*?`endif", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    header = re.search(r"module\s+(\w+)\s*\((.*?)\)\s*;", text, re.S)
    if header is None:
        raise TraceError(f"no module header in {path}")
    name = header.group(1)
    ports = [port.strip() for port in header.group(2).split(",") if port.strip()]
    lines = [f"module {name} ({', '.join(ports)});"]
    outputs = []
    for statement in re.findall(r"^\s*((?:parameter|input|output)\b[^;]*;)", text, re.M):
        lines.append("  " + " ".join(statement.split()))
        match = re.match(r"output\s*(?:\[[^\]]*\])?\s*(\w+)", statement)
        if match:
            outputs.append(match.group(1))
    for output in outputs:
        lines.append(f"  assign {output} = '0;")
    lines.append("endmodule")
    return name, outputs, "\n".join(lines) + "\n"


def clock_gate_model(name, pins):
    test = "SCE" in pins
    enable = "GATE | SCE" if test else "GATE"
    ports = ", ".join(["CLK", "GATE"] + (["SCE"] if test else []) + ["GCLK"])
    declarations = "  input CLK;\n  input GATE;\n" + ("  input SCE;\n" if test else "") + "  output GCLK;\n"
    return (f"module {name} ({ports});\n{declarations}"
            "  reg enable;\n"
            "  always_latch\n"
            "    if (!CLK)\n"
            f"      enable = {enable};\n"
            "  assign GCLK = CLK & enable;\n"
            "endmodule\n")


def driven_outputs(model_text):
    """Output pins that each library model assigns."""
    driven = {}
    for module in re.finditer(r"^module\s+(\S+?)\s*\((.*?)^endmodule", model_text, re.S | re.M):
        body = module.group(2)
        outputs = re.findall(r"^\s*output\s+(?:\[[^\]]*\]\s*)?(\w+);", body, re.M)
        driven[module.group(1)] = {output: bool(re.search(rf"assign\s+{output}\s*=", body)) for output in outputs}
    return driven


def main():
    arguments = argparse.ArgumentParser(description="Trace the scan chains of a flat netlist")
    arguments.add_argument("--netlist", required=True)
    arguments.add_argument("--liberty", required=True)
    arguments.add_argument("--models", required=True, help="Verilog models written from the Liberty")
    arguments.add_argument("--srams", required=True, help="folder of the kit's SRAM Verilog models")
    arguments.add_argument("--top", default="tas")
    arguments.add_argument("--seed", type=int, default=1)
    arguments.add_argument("--out", required=True)
    options = arguments.parse_args()

    # Read the library and the netlist
    print(f"scan_chains: reading {options.liberty}", flush=True)
    cells = read_liberty(options.liberty)
    roles = classify(cells)
    print(f"scan_chains: reading {options.netlist}", flush=True)
    design = read_netlist(options.netlist, options.top)
    used = defaultdict(int)
    for cell, _, _ in design["instances"]:
        used[cell] += 1
    print(f"scan_chains: {len(design['instances'])} instances of {len(used)} cells, "
          f"{len(design['ports'])} ports", flush=True)

    # Check the scan ports
    for name in REQUIRED_PORTS:
        if name not in design["ports"]:
            raise TraceError(f"netlist has no port {name}")
    scan_in = port_bits(design, "scan_in")
    scan_out = port_bits(design, "scan_out")
    if design["ports"]["scan_in"][0] != "input" or design["ports"]["scan_out"][0] != "output":
        raise TraceError("scan_in must be an input and scan_out an output")
    if len(scan_in) != len(scan_out):
        raise TraceError(f"scan_in has {len(scan_in)} bits and scan_out {len(scan_out)}")
    if any(index is None for _, index in scan_in + scan_out):
        raise TraceError("scan_in and scan_out must be vectors")
    chain_ids = sorted(index for _, index in scan_in)
    if sorted(index for _, index in scan_out) != chain_ids:
        raise TraceError("scan_in and scan_out have different bit numbers")
    count = len(chain_ids)
    if chain_ids != list(range(count)):
        raise TraceError(f"scan bits {chain_ids} do not run from 0")

    # Model every cell in use: Liberty models, clock gates, SRAM stubs, empty pinless cells
    models = open(options.models).read()
    driven = driven_outputs(models)
    connected = defaultdict(set)
    for cell, _, pins in design["instances"]:
        connected[cell].update(pin for pin, bits in pins.items() if bits != [None])
    extra = []
    macro_outputs = {}
    for cell in sorted(used):
        if cell in cells:
            unknown = sorted(connected[cell] - set(cells[cell]["pins"]))
            if unknown:
                raise TraceError(f"{cell} connects {', '.join(unknown)}, which are not among its Liberty pins")
        if cell in driven:
            missing = [pin for pin, assigned in driven[cell].items() if not assigned and pin in connected[cell]]
            if missing:
                raise TraceError(f"the Liberty model of {cell} leaves {', '.join(missing)} undriven")
            continue
        if cell in cells and cells[cell]["clock_gate"]:
            extra.append(clock_gate_model(cell, cells[cell]["pins"]))
            continue
        sram = f"{options.srams}/{cell}.v"
        try:
            _, outputs, text = sram_stub(sram)
            macro_outputs[cell] = set(outputs)
            extra.append(text)
            print(f"scan_chains: {used[cell]} x {cell} stubbed from the kit's port list", flush=True)
            continue
        except OSError:
            pass
        if not connected[cell]:
            extra.append(f"module {cell} ();\nendmodule\n")
            continue
        raise TraceError(f"no model for {cell} ({used[cell]} instances)")
    with open(f"{options.out}/extra_cells.v", "w") as output:
        output.write("// Cells that the Liberty models leave out, written by scripts/scan_chains.py\n\n")
        output.write("\n".join(extra))

    # Count the sequential cells
    scan_flops = {instance for cell, instance, _ in design["instances"] if roles.get(cell) == "scan_flop"}
    plain_flops = [instance for cell, instance, _ in design["instances"] if roles.get(cell) in ("flop", "latch")]
    print(f"scan_chains: {len(scan_flops)} scan flops, {len(plain_flops)} other flops and latches", flush=True)

    # Trace each chain back from its output
    instances = {instance: (cell, pins) for cell, instance, pins in design["instances"]}
    drivers = build_drivers(design, cells, macro_outputs)
    chains = {}
    problems = []
    owner = {}
    for chain in chain_ids:
        flops, inverted, fault = trace_chain(chain, cells, roles, drivers, instances)
        shared = [flop for flop in flops if flop in owner]
        for flop in flops:
            owner.setdefault(flop, chain)
        if fault is None and not flops:
            fault = "no flop between scan_in and scan_out"
        if fault is None and shared:
            fault = f"{len(shared)} flops also on chain {owner[shared[0]]}, for example {shared[0]}"
        if fault is not None:
            problems.append(f"chain {chain}: {fault}")
            print(f"scan_chains: chain {chain}: FAIL {fault}", flush=True)
            continue
        chains[chain] = (flops, inverted)
        polarity = "inverted" if inverted else "not inverted"
        print(f"scan_chains: chain {chain}: {len(flops)} flops, {polarity}, {flops[0]} ... {flops[-1]}", flush=True)

    # Check that every scan flop is on a chain
    left_off = sorted(scan_flops - set(owner))
    if left_off:
        problems.append(f"{len(left_off)} scan flops on no chain")
        print(f"scan_chains: FAIL {len(left_off)} scan flops are on no chain, for example:", flush=True)
        for flop in left_off[:10]:
            print(f"  {flop}")
    if plain_flops:
        problems.append(f"{len(plain_flops)} flops or latches without scan")
        print(f"scan_chains: FAIL {len(plain_flops)} flops or latches have no scan input, for example:", flush=True)
        for flop in plain_flops[:10]:
            print(f"  {flop}")
    if not chains:
        raise TraceError("no chain could be traced")

    # Write the chain list
    with open(f"{options.out}/chains.txt", "w") as output:
        for chain, (flops, inverted) in sorted(chains.items()):
            output.write(f"chain {chain} length {len(flops)} inverted {int(inverted)}\n")
            for position, flop in enumerate(flops):
                output.write(f"  {position} {flop}\n")
        for flop in left_off:
            output.write(f"off {flop}\n")

    # Write the bench's parameters
    longest = max(len(flops) for flops, _ in chains.values())
    cycles = longest + MARGIN
    lengths = [len(chains[chain][0]) if chain in chains else -1 for chain in range(count)]
    inversions = [int(chains[chain][1]) if chain in chains else 0 for chain in range(count)]
    lines = ["// Chain parameters, written by scripts/scan_chains.py", ""]
    lines.append(f"localparam int CHAINS = {count};")
    lines.append(f"localparam int CYCLES = {cycles};")
    lines.append(f"localparam int SEED = {options.seed};")
    # Pack the lengths and polarities with chain 0 at the right
    lines.append("localparam logic [32*CHAINS-1:0] LENGTHS = {"
                 + ", ".join(f"32'd{value}" if value >= 0 else "-32'sd1" for value in reversed(lengths)) + "};")
    lines.append("localparam logic [CHAINS-1:0] INVERT = {"
                 + ", ".join(f"1'b{value}" for value in reversed(inversions)) + "};")
    with open(f"{options.out}/scan_chains.svh", "w") as output:
        output.write("\n".join(lines) + "\n")

    # Hold the shift mode at the ports, with resets inactive and other inputs low
    connections = []
    for name in design["order"]:
        direction, bounds = design["ports"][name]
        if name in ("scan_clk", "scan_in", "scan_out"):
            value = name
        elif direction != "input":
            value = ""
        elif name in HELD_HIGH or re.search(r"(rst|reset)_n$", name):
            value = "'1"
        else:
            value = "'0"
        connections.append(f"  .{name} ({value})")
    with open(f"{options.out}/scan_dut.svh", "w") as output:
        output.write("// Design instance in shift mode, written by scripts/scan_chains.py\n\n")
        output.write(f"{options.top} dut (\n" + ",\n".join(connections) + "\n);\n")

    traced = sum(len(flops) for flops, _ in chains.values())
    print(f"scan_chains: {len(chains)} of {len(chain_ids)} chains traced, {traced} flops, "
          f"{cycles} shift cycles", flush=True)
    for problem in problems:
        print(f"scan_chains: problem: {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except TraceError as error:
        print(f"scan_chains: FAIL {error}", flush=True)
        sys.exit(2)
