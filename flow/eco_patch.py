# ============================================================================
# eco_patch.py  Functional patch from a new netlist onto a routed one
# ============================================================================

import argparse
import fnmatch
import gzip
import hashlib
import random
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("--new", required=True, help="netlist of the changed RTL")
parser.add_argument("--start", required=True, help="netlist of the routed start")
parser.add_argument("--liberty", nargs="+", required=True)
parser.add_argument("--tcl", required=True, help="patch, as Tcl lists for flow/eco_apply.tcl")
parser.add_argument("--report", required=True)
parser.add_argument("--inserted", nargs="*", default=[],
                    help="output ports that scan rewires after synthesis (glob patterns), not compared")
parser.add_argument("--patterns", type=int, default=4096)
parser.add_argument("--rare", type=int, default=64,
                    help="a net whose value is 1 (or 0) in fewer patterns than this is not matched")
arguments = parser.parse_args()


def fail(text):
    print(f"eco_patch: {text}", file=sys.stderr)
    raise SystemExit(1)


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

class Cell:
    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.function = {}
        self.clocks = set()
        self.sequential = False


def read_liberty(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    cells = {}
    starts = [match for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text)]
    for index, match in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        body = text[match.end():end]
        cell = Cell(match.group(1))
        cell.sequential = bool(re.search(r"\b(ff|latch|statetable|ff_bank|latch_bank)\s*\(|clock_gating_integrated_cell",
                                         body))
        pins = list(re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", body))
        for pin_index, pin in enumerate(pins):
            pin_end = pins[pin_index + 1].start() if pin_index + 1 < len(pins) else len(body)
            pin_body = body[pin.end():pin_end]
            direction = re.search(r"\bdirection\s*:\s*\"?(\w+)\"?\s*;", pin_body)
            if direction:
                cell.direction[pin.group(2)] = direction.group(1)
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"\s*;", pin_body)
            if function and direction and direction.group(1) == "output":
                cell.function[pin.group(2)] = function.group(1)
            if re.search(r"\bclock\s*:\s*true\s*;", pin_body):
                cell.clocks.add(pin.group(2))
        cells[cell.name] = cell
    return cells


# Liberty function to a Python expression over p_PIN names and the mask M
def compile_function(expression):
    tokens = re.findall(r"[A-Za-z_][\w]*|[01]|[()!'*&+|^]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        terms = [parse_xor()]
        while peek() in ("+", "|"):
            take()
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def parse_xor():
        terms = [parse_and()]
        while peek() == "^":
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def parse_and():
        terms = [parse_unary()]
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(parse_unary())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def parse_unary():
        if peek() == "!":
            take()
            return f"(M ^ {parse_unary()})"
        token = take()
        if token == "(":
            value = parse_or()
            if take() != ")":
                raise ValueError(expression)
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "M"
        elif token is not None and re.match(r"[A-Za-z_]", token):
            value = f"p_{token}"
        else:
            raise ValueError(expression)
        while peek() == "'":
            take()
            value = f"(M ^ {value})"
        return value

    python = parse_or()
    if position != len(tokens):
        raise ValueError(expression)
    return compile(python, expression, "eval")


# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhdo][0-9a-fA-FxzXZ_]+|\d+|[()\[\].,;:{}=]")


def clean(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.instances = {}
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        tokens = TOKEN.findall(text)
        alias = {}
        position = 0
        statement = []
        for token in tokens:
            statement.append(token)
            if token == ";":
                self.statement(statement, alias)
                statement = []
        if alias:
            fail(f"{path}: assign statements are not handled ({len(alias)} seen)")

    def net(self, tokens):
        name = clean(tokens[0])
        if len(tokens) == 4 and tokens[1] == "[" and tokens[3] == "]":
            return f"{name}[{tokens[2]}]"
        if len(tokens) == 1:
            if re.match(r"\d+'", name):
                fail(f"constant {name} in a connection is not handled")
            return name
        fail(f"connection {' '.join(tokens)} is not handled")

    def statement(self, tokens, alias):
        head = tokens[0]
        if head in ("module", "endmodule", "wire"):
            return
        if head == "assign":
            alias[tokens[1]] = tokens[3:]
            return
        if head in ("input", "output", "inout"):
            if tokens[1] == "[":
                high, low = int(tokens[2]), int(tokens[4])
                names = tokens[6:-1]
                for name in names:
                    if name == ",":
                        continue
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports[f"{clean(name)}[{bit}]"] = head
            else:
                for name in tokens[1:-1]:
                    if name != ",":
                        self.ports[clean(name)] = head
            return
        if tokens[-2] == "endmodule":
            return
        master, name = tokens[0], clean(tokens[1])
        if tokens[2] != "(":
            fail(f"statement at {master} {name} is not an instance")
        pins = {}
        position = 3
        while position < len(tokens) and tokens[position] == ".":
            pin = clean(tokens[position + 1])
            if tokens[position + 2] != "(":
                fail(f"{name}: pin {pin} is not followed by a connection")
            depth = 0
            end = position + 2
            while True:
                if tokens[end] == "(":
                    depth += 1
                elif tokens[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            inner = tokens[position + 3:end]
            if inner and inner[0] == "{":
                bits = []
                current = []
                for token in inner[1:-1]:
                    if token == ",":
                        bits.append(current)
                        current = []
                    else:
                        current.append(token)
                bits.append(current)
                width = len(bits)
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{width - 1 - index}]"] = self.net(bit)
            elif inner:
                pins[pin] = self.net(inner)
            position = end + 1
            if tokens[position] == ",":
                position += 1
        self.instances[name] = (master, pins)


# ----------------------------------------------------------------------------
# Signatures
# ----------------------------------------------------------------------------

WIDTH = arguments.patterns
MASK = (1 << WIDTH) - 1


def source_value(key):
    seed = int.from_bytes(hashlib.sha256(repr(key).encode()).digest(), "big")
    return random.Random(seed).getrandbits(WIDTH)


def register_name(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


class Design:
    def __init__(self, netlist, cells, functions):
        self.netlist = netlist
        self.cells = cells
        self.functions = functions
        self.driver = {}
        self.loads = defaultdict(list)
        self.by_register = {}
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
        for name, (master, pins) in list(netlist.instances.items()):
            cell = cells.get(master)
            if cell is None and not pins:
                del netlist.instances[name]
                continue
            if cell is None:
                fail(f"{name}: no Liberty cell {master}")
            if cell.sequential or cell.name in macro_names:
                self.by_register[register_name(name)] = name
            for pin, net in pins.items():
                direction = cell.direction.get(re.sub(r"\[\d+\]$", "", pin))
                if direction == "output":
                    if net in self.driver:
                        fail(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                elif direction == "input":
                    self.loads[net].append((name, pin))
                else:
                    fail(f"{name}/{pin}: no direction in Liberty cell {master}")
        self.value = {}

    def is_source(self, name):
        master = self.netlist.instances[name][0]
        cell = self.cells[master]
        return cell.sequential or master in macro_names

    def evaluate(self, net):
        if net in self.value:
            return self.value[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.value:
                stack.pop()
                continue
            driver = self.driver.get(current)
            if driver is None:
                self.value[current] = 0
                stack.pop()
                continue
            name, pin = driver
            if name == "port":
                self.value[current] = source_value(("port", pin))
                stack.pop()
                continue
            if self.is_source(name):
                self.value[current] = source_value(("register", register_name(name), pin))
                stack.pop()
                continue
            master, pins = self.netlist.instances[name]
            pending = [input_net for input_pin, input_net in pins.items()
                       if self.cells[master].direction.get(input_pin) == "input" and input_net not in self.value]
            if pending:
                stack.extend(pending)
                continue
            scope = {"M": MASK}
            for input_pin, input_net in pins.items():
                if self.cells[master].direction.get(input_pin) == "input":
                    scope[f"p_{input_pin}"] = self.value[input_net]
            for input_pin in self.cells[master].direction:
                if self.cells[master].direction[input_pin] == "input" and f"p_{input_pin}" not in scope:
                    fail(f"{name}: input {input_pin} is open")
            code = self.functions.get((master, pin))
            if code is None:
                fail(f"{name}: output {pin} of {master} has no function")
            for output_pin, output_net in pins.items():
                if self.cells[master].direction.get(output_pin) == "output":
                    self.value[output_net] = eval(self.functions[(master, output_pin)], scope)
            stack.pop()
        return self.value[net]


# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------

cells = {}
for path in arguments.liberty:
    cells.update(read_liberty(path))
macro_names = {name for name, cell in cells.items() if not cell.function and not cell.sequential
               and any(direction == "output" for direction in cell.direction.values())}
functions = {}
for cell in cells.values():
    for pin, expression in cell.function.items():
        if not cell.sequential:
            try:
                functions[(cell.name, pin)] = compile_function(expression)
            except (ValueError, IndexError):
                fail(f"function of {cell.name}/{pin} not understood: {expression}")

new = Design(Netlist(arguments.new), cells, functions)
start = Design(Netlist(arguments.start), cells, functions)

# ----------------------------------------------------------------------------
# Changed end points
# ----------------------------------------------------------------------------

# End points are the data inputs of registers, clock gates and macros, and
# the output ports. A scan flop's SI and SE are not in the new netlist.
def end_points(design):
    points = {}
    for name, (master, pins) in design.netlist.instances.items():
        cell = design.cells[master]
        if not design.is_source(name):
            continue
        for pin, net in pins.items():
            base = re.sub(r"\[\d+\]$", "", pin)
            if cell.direction.get(base) != "input" or base in cell.clocks:
                continue
            if master.startswith("SDFH") and pin in ("SI", "SE"):
                continue
            points[(register_name(name), pin)] = net
    for port, direction in design.netlist.ports.items():
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in arguments.inserted):
            continue
        if direction == "output":
            points[("port", port)] = port
    return points


new_points = end_points(new)
start_points = end_points(start)
changed = []
for key, net in sorted(new_points.items()):
    if key not in start_points:
        changed.append((key, "new"))
    elif new.evaluate(net) != start.evaluate(start_points[key]):
        changed.append((key, "changed"))
removed = sorted(key for key in start_points if key not in new_points and key[0] != "port"
                 and register_name(key[0]) not in new.by_register)

# A scan register of the start that the new netlist lacks is retired: it
# leaves its chain and is swept with its dead cone.
retired = sorted({key[0] for key in removed
                  if start.netlist.instances[start.by_register[register_name(key[0])]][0].startswith("SDFH")})
removed = [key for key in removed if key[0] not in retired]

new_registers = sorted({register for (register, pin), kind in changed if kind == "new" and register != "port"})
for register in new_registers:
    if register in start.by_register:
        fail(f"register {register} has new inputs but exists in the start")

# ----------------------------------------------------------------------------
# Cones
# ----------------------------------------------------------------------------

# Start nets by value, for the nets of the new cones that the start already
# computes. Rare values (almost always 0 or 1) are not trusted.
def popular(value):
    ones = bin(value).count("1")
    return arguments.rare <= ones <= WIDTH - arguments.rare


def buffered(design, net):
    driver = design.driver.get(net)
    if driver is None or driver[0] == "port":
        return False
    master = design.netlist.instances[driver[0]][0]
    return bool(re.match(r"(BUF|HB)", master))


start_by_value = {}
for net in start.driver:
    value = start.evaluate(net)
    if not popular(value):
        continue
    held = start_by_value.get(value)
    if held is None or (buffered(start, held) and not buffered(start, net)):
        start_by_value[value] = net

patch_cells = {}
patch_nets = {}
reused = {}


def patched_name(name):
    hierarchy, _, leaf = name.rpartition(".")
    return f"{hierarchy}.eco_{leaf}" if hierarchy else f"eco_{leaf}"


def resolve(net):
    """Start net (kind 'start') or patch net (kind 'new') that carries net of the new netlist."""
    if net in patch_nets:
        return patch_nets[net]
    driver = new.driver.get(net)
    if driver is None:
        fail(f"net {net} of the new netlist has no driver")
    name, pin = driver
    if name == "port":
        result = ("start", net)
    elif new.is_source(name):
        register = register_name(name)
        if register in start.by_register:
            start_name = start.by_register[register]
            start_net = start.netlist.instances[start_name][1].get(pin)
            if start_net is None:
                fail(f"register {start_name} has no net on {pin} in the start")
            result = ("start", start_net)
        else:
            result = ("new", patched_name(net))
    else:
        value = new.evaluate(net)
        if popular(value) and value in start_by_value:
            result = ("start", start_by_value[value])
            reused[net] = start_by_value[value]
        else:
            result = ("new", patched_name(net))
            patch_nets[net] = result
            master, pins = new.netlist.instances[name]
            connections = {}
            for cell_pin, cell_net in pins.items():
                direction = cells[master].direction.get(cell_pin)
                if direction == "input":
                    connections[cell_pin] = resolve(cell_net)
                else:
                    connections[cell_pin] = ("new", patched_name(cell_net))
                    patch_nets[cell_net] = ("new", patched_name(cell_net))
            patch_cells[patched_name(name)] = (master, connections, name)
    patch_nets[net] = result
    return result


end_edits = []
for (register, pin), kind in changed:
    if register == "port":
        fail(f"output port {pin} changes function; the patch handles register, gate and macro inputs only")
    net = new_points[(register, pin)]
    end_edits.append((register, pin, resolve(net), kind))

# New registers, with the scan twin of each plain flop
flops = []
for register in new_registers:
    name = new.by_register[register]
    master, pins = new.netlist.instances[name]
    match = re.match(r"DFFHQNx(\d)_ASAP7_75t_([RL])$", master)
    if not match:
        fail(f"new register {name} is a {master}, which has no scan twin here")
    clock_net = pins.get("CLK")
    clock_driver = new.driver.get(clock_net)
    if clock_driver is None:
        fail(f"new register {name} has an undriven clock")
    outputs = {pin: ("new", patched_name(net)) for pin, net in pins.items()
               if cells[master].direction.get(pin) == "output"}
    for pin, net in pins.items():
        if cells[master].direction.get(pin) == "output":
            patch_nets[net] = ("new", patched_name(net))
    flops.append((name, f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}", clock_driver, outputs))

# ----------------------------------------------------------------------------
# Write
# ----------------------------------------------------------------------------

def tcl(word):
    return "{" + word + "}"


def connection(entry):
    return f"{{{entry[0]} {tcl(entry[1])}}}"


with open(arguments.tcl, "w") as handle:
    handle.write("# Generated by flow/eco_patch.py from the new and the start netlist; do not edit.\n")
    handle.write("set patch_cells {\n")
    for name, (master, connections, origin) in sorted(patch_cells.items()):
        pins = " ".join(f"{pin} {connection(entry)}" for pin, entry in sorted(connections.items()))
        handle.write(f"    {{{tcl(name)} {master} {{{pins}}}}}\n")
    handle.write("}\nset patch_flops {\n")
    for name, master, (clock_name, clock_pin), outputs in flops:
        pins = " ".join(f"{pin} {connection(entry)}" for pin, entry in sorted(outputs.items()))
        handle.write(f"    {{{tcl(name)} {master} {tcl(clock_name)} {clock_pin} {{{pins}}}}}\n")
    handle.write("}\nset patch_ends {\n")
    for register, pin, entry, kind in end_edits:
        instance = start.by_register.get(register) or new.by_register[register]
        handle.write(f"    {{{tcl(instance)} {pin} {connection(entry)} {kind}}}\n")
    handle.write("}\nset patch_retired {\n")
    for register in retired:
        handle.write(f"    {tcl(start.by_register[register_name(register)])}\n")
    handle.write("}\n")

with open(arguments.report, "w") as handle:
    handle.write(f"new netlist    {arguments.new}\nstart netlist  {arguments.start}\n")
    handle.write(f"patterns       {WIDTH}\n")
    handle.write(f"end points     {len(new_points)} new, {len(start_points)} start\n")
    handle.write(f"changed        {sum(1 for item in changed if item[1] == 'changed')}\n")
    handle.write(f"new            {sum(1 for item in changed if item[1] == 'new')}\n")
    handle.write(f"new registers  {len(new_registers)}\n")
    handle.write(f"patch cells    {len(patch_cells)}\n")
    handle.write(f"reused nets    {len(reused)}\n")
    handle.write(f"retired        {len(retired)}\n")
    handle.write(f"start only     {len(removed)}\n\n")
    handle.write("end point\tpin\tkind\tdriven by\n")
    for register, pin, entry, kind in end_edits:
        handle.write(f"{register}\t{pin}\t{kind}\t{entry[0]} {entry[1]}\n")
    handle.write("\npatch cell\tmaster\tfrom\n")
    by_master = defaultdict(int)
    for name, (master, connections, origin) in sorted(patch_cells.items()):
        handle.write(f"{name}\t{master}\t{origin}\n")
        by_master[master] += 1
    handle.write("\nretired scan registers of the start\n")
    for register in retired:
        handle.write(f"{register}\n")
    handle.write("\nend points of the start that the new netlist lacks\n")
    for key in removed:
        handle.write(f"{key[0]}\t{key[1]}\n")
if removed:
    fail(f"{len(removed)} end points of the start are not in the new netlist: see {arguments.report}")
print(f"eco_patch: {len(changed)} end points to patch ({len(new_registers)} new registers), "
      f"{len(patch_cells)} cells, {len(reused)} start nets reused")
