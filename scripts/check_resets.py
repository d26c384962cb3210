#!/usr/bin/env python3
# ============================================================================
# check_resets.py : asynchronous clears of a netlist against their clocks
# ============================================================================
import argparse
import itertools
import re
import sys
from collections import defaultdict
from pathlib import Path

# ---------------------------------------------------------------- reset domains
# Each clock port and the reset port of its own domain. pwr_sw_rst_n is a
# clk_core input that is sampled as data, so it is no reset of any domain.
DOMAINS = {
    "unbrx_slice":  {"clk_core": "rst_core_n", "clk_host": "rst_host_n"},
    "unbrx_cancel": {"clk_core": "rst_n"},
}
TEST_PORTS = {"test_mode"}

# The partition is a macro at the top. Its rst_n pin clears clk_core
# registers inside it, so it is checked as one more clear pin of clk_core.
BLOCK_CLEARS = {"unbrx_cancel": {"rst_n": "clk_core"}}

# The enable latches of the partition's clock gate, the duplicate filter's
# bank gate and the burst engine's gate of earlier samples are the only
# latches allowed.
ALLOWED_LATCHES = {"u_power.u_partition_gate.enable_latch", "u_burst.u_dedup.u_bank_gate.enable_latch",
                   "u_burst.u_earlier_gate.enable_latch"}

# A cone with more leaves than this is judged by structure alone.
MAX_LEAVES = 14


class CheckError(Exception):
    pass


# ---------------------------------------------------------------- Liberty
def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    for match in re.finditer(r'"[^"]*"|[A-Za-z0-9_.!\[\]\-+*&|^\'$]+|[(){}:;,]', text):
        yield match.group(0)


def parse_liberty_groups(tokens):
    """Nested groups as (kind, arguments, attributes, children)."""
    stack = [("root", [], {}, [])]
    pending = []
    for token in tokens:
        if token == "{":
            kind = pending[0]
            arguments = [t.strip('"') for t in pending[1:] if t not in "(),"]
            group = (kind, arguments, {}, [])
            stack[-1][3].append(group)
            stack.append(group)
            pending = []
        elif token == "}":
            stack.pop()
            pending = []
        elif token == ";":
            if len(pending) >= 3 and pending[1] == ":":
                stack[-1][2][pending[0]] = " ".join(pending[2:]).strip('"')
            pending = []
        else:
            pending.append(token)
    if len(stack) != 1:
        raise CheckError("Liberty: a group is not closed")
    return stack[0]


def expression_pins(expression):
    return set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", expression))


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.kind = "macro"
        self.clock_pins = set()
        self.clear_pins = set()
        self.preset_pins = set()
        self.state_names = set()


def read_liberty(path, cells):
    root = parse_liberty_groups(liberty_tokens(Path(path).read_text()))
    for library in root[3]:
        for group in library[3]:
            if group[0] != "cell":
                continue
            cell = Cell(group[1][0])
            for child in group[3]:
                if child[0] in ("pin", "bus", "bundle"):
                    pin = child[1][0]
                    cell.directions[pin] = child[2].get("direction", "input")
                    function = child[2].get("function") or child[2].get("state_function")
                    if function:
                        cell.functions[pin] = function
                    if child[2].get("clock_gate_clock_pin") == "true":
                        cell.clock_pins.add(pin)
                elif child[0] in ("ff", "ff_bank", "latch", "latch_bank"):
                    cell.kind = "latch" if child[0].startswith("latch") else "flop"
                    cell.state_names |= set(child[1])
                    clock = child[2].get("clocked_on") or child[2].get("enable", "")
                    cell.clock_pins |= expression_pins(clock)
                    cell.clear_pins |= expression_pins(child[2].get("clear", ""))
                    cell.preset_pins |= expression_pins(child[2].get("preset", ""))
            if cell.kind == "macro" and cell.functions:
                cell.kind = "logic"
            cells[cell.name] = cell


# ---------------------------------------------------------------- netlist
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=#]")


def netlist_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    position = 0
    for match in TOKEN.finditer(text):
        skipped = text[position:match.start()]
        if skipped.strip():
            raise CheckError(f"netlist: cannot read {skipped.strip()[:40]!r}")
        position = match.end()
        token = match.group(0)
        yield token[1:] if token.startswith("\\") else token
    if text[position:].strip():
        raise CheckError(f"netlist: cannot read {text[position:].strip()[:40]!r}")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


def constant_bits(token):
    width, value = token.split("'")
    base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
    digits = value[1:].replace("_", "")
    if re.search(r"[xXzZ]", digits):
        raise CheckError(f"netlist: unknown constant {token}")
    number = int(digits, base)
    return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))]


class NetlistReader:
    def __init__(self, tokens):
        self.tokens = list(tokens)
        self.index = 0

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise CheckError(f"netlist: expected {expected!r}, found {token!r}")
        self.index += 1
        return token

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def range(self):
        self.take("[")
        high = int(self.take())
        low = high
        if self.peek() == ":":
            self.take(":")
            low = int(self.take())
        self.take("]")
        return high, low

    def module(self):
        module = Module(self.take())
        if self.peek() == "(":
            while self.take() != ")":
                pass
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire"):
                bits = self.range() if self.peek() == "[" else None
                while True:
                    name = self.take()
                    if bits:
                        module.ranges[name] = bits
                    if word != "wire":
                        module.ports[name] = word
                    separator = self.take()
                    if separator == ";":
                        break
                    if separator != ",":
                        raise CheckError(f"netlist: cannot read the declaration of {name}")
            elif word == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise CheckError(f"netlist: assign of {len(right)} bits to {len(left)}")
                module.assigns.extend(zip(left, right))
            else:
                if self.peek() == "#":
                    raise CheckError(f"netlist: parameters on an instance of {word}")
                name = self.take()
                self.take("(")
                connections = {}
                while self.peek() != ")":
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    connections[pin] = self.expression(module) if self.peek() != ")" else []
                    self.take(")")
                    if self.peek() == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                module.instances.append((word, name, connections))

    def expression(self, module):
        """Bits of an expression, most significant first."""
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        if "'" in token:
            return constant_bits(token)
        if self.peek() == "[":
            high, low = self.range()
            step = -1 if high >= low else 1
            return [f"{token}[{bit}]" for bit in range(high, low + step, step)]
        if token in module.ranges:
            high, low = module.ranges[token]
            step = -1 if high >= low else 1
            return [f"{token}[{bit}]" for bit in range(high, low + step, step)]
        return [token]


def read_netlists(paths):
    modules = {}
    for path in paths:
        modules.update(NetlistReader(netlist_tokens(Path(path).read_text())).modules())
    return modules


# ---------------------------------------------------------------- design graph
def register_name(instance):
    return instance.split("$")[0]


class Design:
    def __init__(self, module, cells, blocks):
        self.module = module
        self.driver = {}
        self.registers = []
        self.latches = []
        self.block_pins = []
        for port, direction in module.ports.items():
            if direction == "input":
                for bit in self.port_bits(port):
                    self.set_driver(bit, ("port", port))
        for left, right in module.assigns:
            self.set_driver(left, ("assign", right))
        for cell_name, instance, connections in module.instances:
            if cell_name in cells:
                self.add_cell(cells[cell_name], instance, connections)
            elif cell_name in blocks:
                self.add_block(cell_name, blocks[cell_name], instance, connections)
            else:
                raise CheckError(f"unknown cell {cell_name} ({instance})")

    def port_bits(self, port):
        if port in self.module.ranges:
            high, low = self.module.ranges[port]
            step = -1 if high >= low else 1
            return [f"{port}[{bit}]" for bit in range(high, low + step, step)]
        return [port]

    def set_driver(self, net, driver):
        if net.startswith("1'b"):
            return
        if net in self.driver:
            raise CheckError(f"net {net} has two drivers")
        self.driver[net] = driver

    def add_cell(self, cell, instance, connections):
        for pin in connections:
            if pin not in cell.directions:
                raise CheckError(f"{instance}: {cell.name} has no pin {pin}")
        for pin, nets in connections.items():
            if cell.directions[pin] != "output":
                continue
            for net in nets:
                if cell.kind in ("flop", "latch") and expression_pins(cell.functions.get(pin, "")) <= cell.state_names:
                    self.set_driver(net, ("register", instance, cell, pin))
                elif cell.kind == "logic":
                    self.set_driver(net, ("logic", instance, cell, pin))
                else:
                    self.set_driver(net, ("macro", instance, cell.name, pin))
        if cell.kind in ("flop", "latch"):
            entry = (instance, cell, connections)
            self.registers.append(entry)
            if cell.kind == "latch":
                self.latches.append(entry)

    def add_block(self, name, ports, instance, connections):
        for pin, nets in connections.items():
            if pin not in ports:
                raise CheckError(f"{instance}: {name} has no port {pin}")
            if ports[pin] == "output":
                for net in nets:
                    self.set_driver(net, ("macro", instance, name, pin))
        for pin, domain in BLOCK_CLEARS.get(name, {}).items():
            if pin not in connections:
                raise CheckError(f"{instance}: {name}.{pin} is not connected")
            self.block_pins.append((f"{instance}.{pin}", connections[pin], domain))

    # cone of a net back to ports, register outputs, macro outputs and constants
    def cone(self, net, leaves, nodes, path=()):
        if net.startswith("1'b") or net in nodes or net in leaves:
            return
        if net in path:
            raise CheckError(f"combinational loop through {net}")
        driver = self.driver.get(net)
        if driver is None:
            raise CheckError(f"net {net} has no driver")
        if driver[0] == "assign":
            nodes[net] = ("assign", driver[1])
            self.cone(driver[1], leaves, nodes, path + (net,))
        elif driver[0] == "logic":
            _, instance, cell, pin = driver
            connections = self.connections_of(instance)
            function = cell.functions[pin]
            inputs = {}
            for name in expression_pins(function):
                if name in connections:
                    inputs[name] = connections[name][0]
                elif cell.directions.get(name) == "internal":
                    # state of an integrated clock gate
                    inputs[name] = f"{instance}/{name}"
                    leaves[inputs[name]] = ("register", instance, cell, pin)
                else:
                    raise CheckError(f"{instance}: pin {name} of {cell.name} is not connected")
            nodes[net] = ("logic", function, inputs)
            for source in inputs.values():
                self.cone(source, leaves, nodes, path + (net,))
        else:
            leaves[net] = driver

    def connections_of(self, instance):
        if not hasattr(self, "_connections"):
            self._connections = {name: connections for _, name, connections in self.module.instances}
        return self._connections[instance]


# ---------------------------------------------------------------- functions
class FunctionParser:
    """A Liberty function as a Python expression on 0 and 1."""

    def __init__(self, text):
        self.tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'()&*|+^]", text)
        if "".join(self.tokens) != re.sub(r"\s+", "", text):
            raise CheckError(f"Liberty function {text!r} cannot be read")
        self.index = 0

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def take(self):
        self.index += 1
        return self.tokens[self.index - 1]

    def parse(self):
        expression = self.either()
        if self.peek() is not None:
            raise CheckError(f"Liberty function ends at {self.peek()!r}")
        return expression

    def either(self):
        terms = [self.exclusive()]
        while self.peek() in ("|", "+"):
            self.take()
            terms.append(self.exclusive())
        return "(" + " | ".join(terms) + ")"

    def exclusive(self):
        terms = [self.both()]
        while self.peek() == "^":
            self.take()
            terms.append(self.both())
        return "(" + " ^ ".join(terms) + ")"

    def both(self):
        terms = [self.unary()]
        while self.peek() is not None and self.peek() not in ("|", "+", "^", ")"):
            if self.peek() in ("&", "*"):
                self.take()
            terms.append(self.unary())
        return "(" + " & ".join(terms) + ")"

    def unary(self):
        if self.peek() == "!":
            self.take()
            return f"(1 ^ {self.unary()})"
        token = self.take() if self.peek() is not None else None
        if token == "(":
            result = self.either()
            if self.peek() != ")":
                raise CheckError("Liberty function misses a closing parenthesis")
            self.take()
        elif token is not None and re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*|[01]", token):
            result = token if token in "01" else f"_[{token!r}]"
        else:
            raise CheckError(f"Liberty function has {token!r} where an operand belongs")
        while self.peek() == "'":
            self.take()
            result = f"(1 ^ {result})"
        return result


class Evaluator:
    def __init__(self, nodes):
        self.nodes = nodes
        self.compiled = {}
        for net, node in nodes.items():
            if node[0] == "logic":
                self.compiled[net] = (compile(FunctionParser(node[1]).parse(), net, "eval"), node[2])

    def value(self, net, values, memo):
        if net.startswith("1'b"):
            return int(net[-1])
        if net in values:
            return values[net]
        if net in memo:
            return memo[net]
        node = self.nodes[net]
        if node[0] == "assign":
            result = self.value(node[1], values, memo)
        else:
            code, inputs = self.compiled[net]
            pins = {pin: self.value(source, values, memo) for pin, source in inputs.items()}
            result = eval(code, {"_": pins}) & 1
        memo[net] = result
        return result


def sensitive_leaves(net, leaves, nodes):
    """Leaves that can change the net, or all leaves for a cone too wide to enumerate."""
    names = sorted(leaves)
    if len(names) > MAX_LEAVES:
        return set(names)
    evaluator = Evaluator(nodes)
    found = set()
    for values in itertools.product((0, 1), repeat=len(names)):
        assignment = dict(zip(names, values))
        base = evaluator.value(net, assignment, {})
        for name in names:
            if name in found:
                continue
            flipped = dict(assignment)
            flipped[name] ^= 1
            if evaluator.value(net, flipped, {}) != base:
                found.add(name)
    return found


# ---------------------------------------------------------------- clocks and sources
def clock_domain(design, nets, domains, cache):
    ports = set()
    for net in nets:
        if net not in cache:
            leaves, nodes = {}, {}
            design.cone(net, leaves, nodes)
            cache[net] = {driver[1] for driver in leaves.values()
                          if driver[0] == "port" and driver[1] in domains}
        ports |= cache[net]
    return ports


def describe(leaf, driver, design, domains, clock_cache):
    """Name and domain of a leaf of a clear cone."""
    if driver[0] == "port":
        return driver[1], "port"
    if driver[0] == "macro":
        return f"{driver[1]}.{driver[3]}", f"output of {driver[2]}"
    instance, cell = driver[1], driver[2]
    connections = design.connections_of(instance)
    clock_nets = [net for pin in cell.clock_pins for net in connections.get(pin, [])]
    ports = clock_domain(design, clock_nets, domains, clock_cache)
    return register_name(instance), "/".join(sorted(ports)) or "no clock"


def check(design, domains):
    clock_cache = {}
    failures = defaultdict(set)
    counts = defaultdict(int)

    clears = []
    for instance, cell, connections in design.registers:
        clock_nets = [net for pin in cell.clock_pins for net in connections.get(pin, [])]
        ports = clock_domain(design, clock_nets, domains, clock_cache)
        if len(ports) != 1:
            raise CheckError(f"{register_name(instance)}: clock from {sorted(ports) or 'no clock port'}")
        domain = ports.pop()
        counts[domain] += 1
        for pin in sorted(cell.clear_pins | cell.preset_pins):
            if pin not in connections:
                raise CheckError(f"{instance}: clear or preset pin {pin} is not connected")
            clears.append((register_name(instance), domain, connections[pin][0]))
    for name, nets, domain in design.block_pins:
        clears.append((name, domain, nets[0]))

    # sources that can change each clear net
    cones = {}
    for _, _, net in clears:
        if net not in cones:
            leaves, nodes = {}, {}
            design.cone(net, leaves, nodes)
            cones[net] = sorted(describe(leaf, leaves[leaf], design, domains, clock_cache)
                                for leaf in sensitive_leaves(net, leaves, nodes))

    # A register whose own clear is at fault changes in mid-cycle, so its
    # output is no clean source either. This runs until nothing changes.
    faulty = {}
    while True:
        found = {}
        for name, domain, net in clears:
            bad = []
            for source, source_domain in cones[net]:
                if source_domain == "port":
                    allowed = source in (domains[domain], *TEST_PORTS)
                else:
                    allowed = source_domain == domain and source not in faulty
                if not allowed:
                    note = ", cleared in mid-cycle" if source in faulty else ""
                    bad.append(f"{source} ({source_domain}{note})")
            if bad:
                found[name] = (domain, tuple(bad))
        settled = found.keys() == faulty.keys()
        faulty = found
        if settled:
            break
    for name, (domain, sources) in faulty.items():
        failures[(domain, sources)].add(name)

    latches = [register_name(instance) for instance, _, _ in design.latches
               if register_name(instance) not in ALLOWED_LATCHES]
    return counts, len(clears), failures, latches


def group_names(names):
    groups = defaultdict(int)
    for name in names:
        groups[re.sub(r"\[\*\]$", "", re.sub(r"\[\d+\]", "[*]", name))] += 1
    return [f"{name} ({count})" if count > 1 else name for name, count in sorted(groups.items())]


def main():
    parser = argparse.ArgumentParser(description="Check that every asynchronous clear comes from its own clock's reset.")
    parser.add_argument("--netlist", required=True, action="append", help="gate-level netlist")
    parser.add_argument("--top", required=True, choices=sorted(DOMAINS))
    parser.add_argument("--lib", required=True, action="append", help="Liberty file of the cells and macros")
    parser.add_argument("--block", action="append", default=[], help="netlist that gives a block's ports")
    args = parser.parse_args()

    try:
        cells = {}
        for path in args.lib:
            read_liberty(path, cells)
        modules = read_netlists(args.netlist)
        if args.top not in modules:
            raise CheckError(f"no module {args.top} in {', '.join(args.netlist)}")
        blocks = {}
        for path in args.block:
            for name, module in read_netlists([path]).items():
                blocks[name] = module.ports
        for name in BLOCK_CLEARS:
            if any(cell == name for cell, _, _ in modules[args.top].instances) and name not in blocks:
                raise CheckError(f"the ports of block {name} are not given (--block)")
        design = Design(modules[args.top], cells, blocks)
        counts, checked, failures, latches = check(design, DOMAINS[args.top])
    except (CheckError, OSError) as error:
        print(f"RESETS ERROR {args.top}: {error}")
        return 2
    except (IndexError, KeyError, ValueError, RecursionError) as error:
        print(f"RESETS ERROR {args.top}: cannot read the inputs ({type(error).__name__}: {error})")
        return 2

    for clock, reset in DOMAINS[args.top].items():
        print(f"{args.top}: {counts[clock]:6d} registers on {clock}, cleared by {reset}")
    print(f"{args.top}: {checked:6d} clear and preset pins")
    for (domain, sources), names in sorted(failures.items()):
        print(f"  FAIL  {len(names)} clears of {domain} registers driven from {', '.join(sources)}")
        for name in group_names(names):
            print(f"          {name}")
    for name in latches:
        print(f"  FAIL  latch {name} is not allowed")
    if failures or latches:
        print(f"RESETS FAIL {args.top}: {len(failures) + len(latches)} violations")
        return 1
    print(f"RESETS PASS {args.top}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
