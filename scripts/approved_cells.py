#!/usr/bin/env python3
# Approved cell list

import argparse
import itertools
import os
import re
import subprocess
import sys
import tempfile

LIBRARY = "sky130_fd_sc_hd"
MACRO_PREFIX = "sky130_sram_"

FOUR_INPUT = re.compile(r"^(nand4|nor4|and4|or4)(b|bb)?_\d+$")
MUX4 = re.compile(r"^mux4")
DELAY = re.compile(r"^(dlygate|dlymetal|clkdlybuf)")
STACK_LIMIT = 4

# Families the stack rule must find, as a guard on the derivation
STACK_FAMILIES = {"a2111o", "a2111oi", "o2111a", "o2111ai", "a41o", "a41oi", "o41a", "o41ai"}


def short(cell):
    return cell[len(LIBRARY) + 2:] if cell.startswith(LIBRARY + "__") else cell


def family(cell):
    return re.sub(r"_\d+$", "", short(cell))


# Liberty reading

def read_liberty(path):
    text = open(path, encoding="utf-8", errors="replace").read()
    starts = [(m.start(), m.group(1)) for m in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text)]
    cells = {}
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        cells[name] = parse_cell(text[start:end])
    return cells


def parse_cell(body):
    cell = {
        "ff": [],
        "latch": bool(re.search(r"\blatch\s*\(", body)),
        "clock_gate": "clock_gating_integrated_cell" in body,
        "tristate": bool(re.search(r"\bthree_state\s*:", body)),
        "outputs": {},
        "inputs": [],
    }
    for match in re.finditer(r"\bff\s*\([^)]*\)\s*\{(.*?)\}", body, re.S):
        group = match.group(1)
        cell["ff"].append({"clear": "clear" in group and re.search(r"\bclear\s*:", group) is not None,
                           "preset": re.search(r"\bpreset\s*:", group) is not None})
    pins = [(m.start(), m.group(1)) for m in re.finditer(r'\bpin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', body)]
    for index, (start, name) in enumerate(pins):
        end = pins[index + 1][0] if index + 1 < len(pins) else len(body)
        pin = body[start:end]
        direction = re.search(r'\bdirection\s*:\s*"?(\w+)"?', pin)
        direction = direction.group(1) if direction else ""
        function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin)
        if direction == "output" and function:
            cell["outputs"][name] = function.group(1)
        elif direction == "input":
            cell["inputs"].append(name)
    return cell


def read_lef_macros(path):
    text = open(path, encoding="utf-8", errors="replace").read()
    return set(re.findall(r"^\s*MACRO\s+(\S+)", text, re.M))


# Boolean functions

def tokenize(expression):
    return re.findall(r"[A-Za-z_][\w\[\]]*|[!&|+*^()']|[01]", expression)


class Parser:
    def __init__(self, expression):
        self.tokens = tokenize(expression)
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse(self):
        tree = self.expression()
        if self.peek() is not None:
            raise ValueError("trailing token " + str(self.peek()))
        return tree

    def expression(self):
        terms = [self.exclusive()]
        while self.peek() in ("|", "+"):
            self.take()
            terms.append(self.exclusive())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def exclusive(self):
        terms = [self.term()]
        while self.peek() == "^":
            self.take()
            terms.append(self.term())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def term(self):
        factors = [self.factor()]
        while True:
            token = self.peek()
            if token in ("&", "*"):
                self.take()
                factors.append(self.factor())
            elif token is not None and (token in ("!", "(") or re.match(r"\w", token)):
                factors.append(self.factor())
            else:
                break
        return factors[0] if len(factors) == 1 else ("and", factors)

    def factor(self):
        token = self.take()
        if token == "!":
            node = ("not", [self.factor()])
        elif token == "(":
            node = self.expression()
            if self.take() != ")":
                raise ValueError("missing )")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token is not None and re.match(r"\w", token):
            node = ("var", token)
        else:
            raise ValueError("unexpected token " + str(token))
        while self.peek() == "'":
            self.take()
            node = ("not", [node])
        return node


def variables(tree, found=None):
    found = [] if found is None else found
    if tree[0] == "var":
        if tree[1] not in found:
            found.append(tree[1])
    elif tree[0] != "const":
        for child in tree[1]:
            variables(child, found)
    return found


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    results = [evaluate(child, values) for child in tree[1]]
    if kind == "not":
        return 1 - results[0]
    if kind == "and":
        return int(all(results))
    if kind == "or":
        return int(any(results))
    return sum(results) % 2


def truth_table(tree, names):
    table = {}
    for bits in itertools.product((0, 1), repeat=len(names)):
        table[bits] = evaluate(tree, dict(zip(names, bits)))
    return table


def split(table, names, subset):
    inner = [i for i, name in enumerate(names) if name in subset]
    outer = [i for i, name in enumerate(names) if name not in subset]
    return inner, outer


def project(table, keep, reduce):
    result = {}
    for bits, value in table.items():
        key = tuple(bits[i] for i in keep)
        result.setdefault(key, []).append(value)
    return {key: reduce(values) for key, values in result.items()}


def read_once(table, names):
    """Factor a function into an AND/OR tree in which each input appears once, or return None."""
    if len(names) == 1:
        return ("lit", names[0])
    first = names[0]
    rest = names[1:]
    for size in range(0, len(rest)):
        for chosen in itertools.combinations(rest, size):
            left = [first] + list(chosen)
            right = [name for name in rest if name not in chosen]
            keep_left, keep_right = split(table, names, left)
            for kind, reduce, combine in (("and", any, lambda a, b: a & b), ("or", all, lambda a, b: a | b)):
                left_table = project(table, keep_left, lambda v, r=reduce: int(r(v)))
                right_table = project(table, keep_right, lambda v, r=reduce: int(r(v)))
                if all(value == combine(left_table[tuple(bits[i] for i in keep_left)],
                                        right_table[tuple(bits[i] for i in keep_right)])
                       for bits, value in table.items()):
                    left_tree = read_once(left_table, left)
                    right_tree = read_once(right_table, right)
                    if left_tree is None or right_tree is None:
                        return None
                    return (kind, [left_tree, right_tree])
    return None


def stacks(tree):
    """Series transistors in the pull-down and pull-up networks of one complementary stage."""
    if tree[0] == "lit":
        return 1, 1
    depths = [stacks(child) for child in tree[1]]
    if tree[0] == "and":
        return sum(d[0] for d in depths), max(d[1] for d in depths)
    return max(d[0] for d in depths), sum(d[1] for d in depths)


def stack_depth(function, power_pins):
    tree = Parser(function).parse()
    names = variables(tree)
    if not names or any(name in power_pins for name in names):
        return None
    table = truth_table(tree, names)
    for index, name in enumerate(names):
        if all(table[bits] == table[bits[:index] + (1 - bits[index],) + bits[index + 1:]] for bits in table):
            return None
    factored = read_once(table, names)
    if factored is None:
        return None
    return stacks(factored)


# List building

def removal_reasons(name, cell):
    reasons = []
    base = short(name)
    if FOUR_INPUT.match(base):
        reasons.append("four-input NAND, NOR, AND or OR family")
    if MUX4.match(base):
        reasons.append("4:1 multiplexer")
    if DELAY.match(base):
        reasons.append("delay cell")
    if cell is None:
        return reasons
    if cell["tristate"]:
        reasons.append("tristate output")
    if cell["latch"] and not cell["clock_gate"]:
        reasons.append("latch that is not a clock gate")
    if any(ff["clear"] and ff["preset"] for ff in cell["ff"]):
        reasons.append("flip-flop with asynchronous set and reset")
    if not cell["ff"] and not cell["latch"] and not cell["tristate"] and len(cell["outputs"]) == 1:
        function = next(iter(cell["outputs"].values()))
        try:
            depth = stack_depth(function, {"VPWR", "VGND", "KAPWR", "VPWRIN", "LOWLVPWR", "VPB", "VNB"})
        except ValueError:
            depth = None
        if depth is not None and max(depth) >= STACK_LIMIT:
            reasons.append("AND-OR or OR-AND gate with a %d-transistor stack (pull-down %d, pull-up %d, from its function)"
                           % (max(depth), depth[0], depth[1]))
    return reasons


def build(arguments):
    print("approved_cells: reading %s" % arguments.lib)
    cells = {name: cell for name, cell in read_liberty(arguments.lib).items() if name.startswith(LIBRARY + "__")}
    print("approved_cells: reading %s" % arguments.lef)
    macros = {name for name in read_lef_macros(arguments.lef) if name.startswith(LIBRARY + "__")}
    library = sorted(set(cells) | macros)
    print("approved_cells: %d cells in the Liberty, %d in the LEF, %d in all" % (len(cells), len(macros), len(library)))

    approved = []
    removed = []
    for name in library:
        reasons = removal_reasons(name, cells.get(name))
        if reasons:
            removed.append((name, "; ".join(reasons)))
        else:
            approved.append(name)

    # Guard the function-derived stack rule
    stacked = {family(name) for name, reason in removed if "transistor stack" in reason}
    missing = STACK_FAMILIES - stacked
    if missing:
        print("approved_cells: FAIL the stack rule missed %s" % " ".join(sorted(missing)))
        return 1
    print("approved_cells: stack rule found %s" % " ".join(sorted(stacked - STACK_FAMILIES) + sorted(STACK_FAMILIES)))
    if not any(family(name) == "sdlclkp" for name in approved):
        print("approved_cells: FAIL the clock gate sdlclkp was removed")
        return 1

    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "approved.txt"), "w") as handle:
        handle.write("".join(name + "\n" for name in approved))
    with open(os.path.join(arguments.out, "removed.txt"), "w") as handle:
        handle.write("".join("%s\t%s\n" % pair for pair in removed))
    with open(os.path.join(arguments.out, "dont_use.txt"), "w") as handle:
        handle.write(" ".join(name for name, _ in removed) + "\n")
    print("approved_cells: %d approved, %d removed, written to %s" % (len(approved), len(removed), arguments.out))
    return 0


# Netlist reports

VERILOG_WORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0",
                 "supply1", "tri", "parameter", "localparam", "logic", "always", "initial", "specify"}


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def verilog_instances(path):
    text = strip_comments(open(path, encoding="utf-8", errors="replace").read())
    modules = set(re.findall(r"\bmodule\s+(\\?\S+?)\s*[(#;]", text))
    text = re.sub(r"\bendmodule\b", ";", text)
    found = []
    for statement in text.split(";"):
        match = re.match(r"\s*(\\\S+|[A-Za-z_][\w$]*)\s*(#\s*\(.*?\)\s*)?(\\\S+\s|[A-Za-z_][\w$\[\]\.]*)\s*\(",
                         statement, re.S)
        if not match or match.group(1) in VERILOG_WORDS:
            continue
        if match.group(1) in modules:
            continue
        found.append((match.group(3).strip(), match.group(1)))
    return found


def def_instances(path):
    text = open(path, encoding="utf-8", errors="replace").read()
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        return []
    return re.findall(r"-\s+(\S+)\s+(\S+)", section.group(1))


def odb_instances(path):
    script = 'read_db {%s}\nforeach inst [[ord::get_db_block] getInsts] {\n  puts "INST [$inst getName] [[$inst getMaster] getName]"\n}\n' % path
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(script)
        name = handle.name
    try:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", name],
                                capture_output=True, text=True, timeout=1200)
    finally:
        os.unlink(name)
    if result.returncode != 0:
        raise RuntimeError("openroad could not read %s: %s" % (path, result.stderr.strip()[-400:]))
    found = []
    for line in result.stdout.splitlines():
        if line.startswith("INST "):
            parts = line.split()
            found.append((" ".join(parts[1:-1]), parts[-1]))
    return found


def report(arguments):
    approved = set(line.strip() for line in open(os.path.join(arguments.list, "approved.txt")) if line.strip())
    reasons = {}
    for line in open(os.path.join(arguments.list, "removed.txt")):
        if "\t" in line:
            name, reason = line.rstrip("\n").split("\t", 1)
            reasons[name] = reason
    if not approved:
        print("approved_cells: FAIL the approved list is empty")
        return 1

    status = 0
    for netlist in arguments.netlists:
        if not os.path.exists(netlist):
            print("approved_cells: FAIL %s does not exist" % netlist)
            status = 1
            continue
        print("approved_cells: checking %s" % netlist)
        if netlist.endswith(".odb"):
            instances = odb_instances(netlist)
        elif netlist.endswith(".def"):
            instances = def_instances(netlist)
        else:
            instances = verilog_instances(netlist)
        if not instances:
            print("approved_cells: FAIL no instance found in %s" % netlist)
            status = 1
            continue
        bad = [(inst, master) for inst, master in instances
               if master not in approved and not master.startswith(MACRO_PREFIX)]
        macros = sum(1 for _, master in instances if master.startswith(MACRO_PREFIX))
        for inst, master in bad:
            print("  %s  %s  (%s)" % (inst, master, reasons.get(master, "not in the " + LIBRARY + " library")))
        if bad:
            print("approved_cells: FAIL %s has %d of %d instances outside the approved list" % (netlist, len(bad), len(instances)))
            status = 1
        else:
            print("approved_cells: PASS %s, %d instances (%d SRAM macros) all approved" % (netlist, len(instances), macros))
    return status


def main():
    parser = argparse.ArgumentParser(description="Build the approved cell list, or check netlists against it.")
    commands = parser.add_subparsers(dest="command", required=True)
    pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
    make = commands.add_parser("build")
    make.add_argument("--lib", default=os.path.join(pdk, "sky130A/libs.ref", LIBRARY, "lib", LIBRARY + "__tt_025C_1v80.lib"))
    make.add_argument("--lef", default=os.path.join(pdk, "sky130A/libs.ref", LIBRARY, "lef", LIBRARY + ".lef"))
    make.add_argument("--out", required=True)
    check = commands.add_parser("report")
    check.add_argument("--list", required=True, help="folder with approved.txt and removed.txt")
    check.add_argument("netlists", nargs="+", help="Verilog, DEF or odb files")
    arguments = parser.parse_args()
    try:
        return build(arguments) if arguments.command == "build" else report(arguments)
    except (OSError, RuntimeError, subprocess.SubprocessError) as error:
        print("approved_cells: FAIL %s" % error)
        return 1


if __name__ == "__main__":
    sys.exit(main())
