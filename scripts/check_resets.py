#!/usr/bin/env python3
"""Fails when a reset port reaches the asynchronous pins of flops outside its own synchronizer chain."""
import argparse
import fnmatch
import re
import sys
from collections import defaultdict, deque

SEQUENTIAL_GROUPS = {"ff", "latch", "ff_bank", "latch_bank", "memory", "statetable"}


class CheckError(Exception):
    pass


# LIBERTY
LIBERTY_TOKEN = re.compile(
    r'(?P<group>[A-Za-z_][\w]*)\s*\((?P<args>[^(){};]*)\)\s*\{'
    r'|(?P<close>\})'
    r'|(?P<attr>[A-Za-z_][\w]*)\s*:\s*(?P<value>"[^"]*"|[^;{}]*?)\s*;'
    r'|(?P<other>[A-Za-z_][\w]*\s*\([^;{}]*\)\s*;)', re.S)


def read_liberty(path, cells):
    text = open(path, encoding="ascii", errors="replace").read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    stack = []
    cell = None
    for match in LIBERTY_TOKEN.finditer(text):
        if match.group("group"):
            kind = match.group("group")
            name = match.group("args").strip().strip('"')
            stack.append((kind, name))
            depth = len(stack)
            if kind == "cell" and depth == 2:
                cell = {"pins": {}, "clock": set(), "async": set(), "sequential": False, "gate": False}
                cells[name] = cell
            elif cell is not None and depth == 3 and kind in ("pin", "bus", "bundle"):
                for pin in name.split(","):
                    cell["pins"][pin.strip()] = None
            elif cell is not None and depth == 3 and kind in SEQUENTIAL_GROUPS:
                cell["sequential"] = True
        elif match.group("close"):
            if not stack:
                raise CheckError(f"{path}: unbalanced braces")
            stack.pop()
            if len(stack) < 2:
                cell = None
        elif match.group("attr") and cell is not None:
            attr = match.group("attr")
            value = match.group("value").strip().strip('"')
            depth = len(stack)
            kind, name = stack[-1]
            if depth == 2 and attr == "clock_gating_integrated_cell":
                cell["sequential"] = True
                cell["gate"] = True
            elif depth == 3 and kind in ("pin", "bus", "bundle"):
                if attr == "direction":
                    cell["pins"][name] = value
                elif attr == "clock" and value == "true":
                    cell["clock"].add(name)
            elif depth == 3 and kind in SEQUENTIAL_GROUPS and attr in ("clear", "preset"):
                cell["async"].update(re.findall(r"[A-Za-z_]\w*", value))
    if stack:
        raise CheckError(f"{path}: file ends inside a group")


# NETLIST
NETLIST_TOKEN = re.compile(
    r"\\(?P<escaped>\S+)"
    r"|(?P<const>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+)"
    r"|(?P<ident>[A-Za-z_][\w$]*)"
    r"|(?P<number>\d+)"
    r"|(?P<punct>[()\[\]{},.;:=#])"
    r"|(?P<space>\s+)"
    r"|(?P<bad>.)")


def tokens(path):
    text = open(path, encoding="ascii", errors="replace").read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    result = []
    for match in NETLIST_TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        if kind == "bad":
            line = text.count("\n", 0, match.start()) + 1
            raise CheckError(f"{path}:{line}: cannot read '{match.group()}'")
        value = match.group(kind)
        result.append(("name" if kind in ("escaped", "ident") else kind, value))
    return result


class Netlist:
    def __init__(self):
        self.ports = {}           # port name -> direction
        self.vectors = {}         # vector name -> (msb, lsb)
        self.instances = {}       # instance name -> (cell, {pin: [nets]})
        self.assigns = []         # (left nets, right nets)


def expand(name, vectors):
    if name in vectors:
        msb, lsb = vectors[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
    return [name]


def read_netlist(path, top):
    items = tokens(path)
    netlist = Netlist()
    position = 0
    found_top = False
    in_top = False

    def peek(offset=0):
        return items[position + offset] if position + offset < len(items) else ("end", "")

    def take(kind=None, value=None):
        nonlocal position
        item = peek()
        if (kind and item[0] != kind) or (value and item[1] != value):
            raise CheckError(f"{path}: expected {value or kind} near token {position}, found '{item[1]}'")
        position += 1
        return item

    def reference():
        item = peek()
        if item[0] == "punct" and item[1] == "{":
            take()
            nets = []
            while True:
                nets += reference()
                if peek()[1] == ",":
                    take()
                    continue
                take("punct", "}")
                return nets
        if item[0] in ("const", "number"):
            take()
            return [f"constant {item[1]}"]
        name = take("name")[1]
        if peek()[1] == "[":
            take()
            high = int(take("number")[1])
            if peek()[1] == ":":
                take()
                low = int(take("number")[1])
                take("punct", "]")
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            take("punct", "]")
            return [f"{name}[{high}]"]
        return expand(name, netlist.vectors)

    def skip_statement():
        nonlocal position
        while peek()[1] != ";":
            if peek()[0] == "end":
                raise CheckError(f"{path}: file ends inside a statement")
            position += 1
        take()

    while position < len(items):
        kind, value = peek()
        if kind == "name" and value == "module":
            take()
            name = take("name")[1]
            in_top = name == top
            found_top = found_top or in_top
            skip_statement()
        elif kind == "name" and value == "endmodule":
            take()
            in_top = False
        elif not in_top:
            take()
        elif kind == "name" and value in ("input", "output", "inout", "wire"):
            take()
            bounds = None
            if peek()[1] == "[":
                take()
                msb = int(take("number")[1])
                take("punct", ":")
                lsb = int(take("number")[1])
                take("punct", "]")
                bounds = (msb, lsb)
            while True:
                name = take("name")[1]
                if bounds:
                    netlist.vectors[name] = bounds
                if value != "wire":
                    netlist.ports[name] = value
                if peek()[1] == ",":
                    take()
                    continue
                take("punct", ";")
                break
        elif kind == "name" and value == "assign":
            take()
            left = reference()
            take("punct", "=")
            right = reference()
            take("punct", ";")
            if len(left) != len(right):
                raise CheckError(f"{path}: assign of {len(right)} bits to {len(left)}")
            netlist.assigns.append((left, right))
        elif kind == "name":
            cell = take("name")[1]
            if peek()[1] == "#":
                raise CheckError(f"{path}: parameterized instance of {cell}")
            instance = take("name")[1]
            take("punct", "(")
            pins = {}
            while peek()[1] != ")":
                take("punct", ".")
                pin = take("name")[1]
                take("punct", "(")
                pins[pin] = [] if peek()[1] == ")" else reference()
                take("punct", ")")
                if peek()[1] == ",":
                    take()
            take("punct", ")")
            take("punct", ";")
            netlist.instances[instance] = (cell, pins)
        else:
            raise CheckError(f"{path}: unexpected '{value}' in module {top}")
    if not found_top:
        raise CheckError(f"{path}: no module {top}")
    return netlist


# CONNECTIVITY
def base_name(instance):
    return instance.split("$", 1)[0]


def group_name(instance):
    return re.sub(r"\[\d+\]", "", base_name(instance))


class Graph:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.loads = defaultdict(list)     # net -> [(instance, pin)]
        self.driver = {}                   # net -> (instance, pin) or ("port", name)
        for port, direction in netlist.ports.items():
            if direction == "input":
                for net in expand(port, netlist.vectors):
                    self.driver[net] = ("port", port)
        for instance, (cell, pins) in netlist.instances.items():
            if cell not in cells:
                raise CheckError(f"cell {cell} of {base_name(instance)} is in none of the Liberty files")
            library = cells[cell]
            for pin, nets in pins.items():
                if pin not in library["pins"]:
                    raise CheckError(f"{cell} has no pin {pin} ({base_name(instance)})")
                direction = library["pins"][pin]
                if direction is None:
                    raise CheckError(f"{cell} pin {pin} has no direction in the Liberty files")
                for net in nets:
                    if direction == "output":
                        self.driver[net] = (instance, pin)
                    else:
                        self.loads[net].append((instance, pin))
        for left, right in netlist.assigns:
            for target, source in zip(left, right):
                self.loads[source].append(("assign", target))
                self.driver[target] = ("assign", source)

    def cell_of(self, instance):
        return self.cells[self.netlist.instances[instance][0]]

    def outputs(self, instance):
        cell, pins = self.netlist.instances[instance]
        library = self.cells[cell]
        return [net for pin, nets in pins.items() if library["pins"][pin] == "output" for net in nets]

    def inputs(self, instance, only=None):
        cell, pins = self.netlist.instances[instance]
        library = self.cells[cell]
        return [net for pin, nets in pins.items()
                if library["pins"][pin] != "output" and (only is None or pin in only) for net in nets]

    def reach(self, port):
        """Sequential pins reached from a port through combinational cells, each with the cells passed."""
        start = expand(port, self.netlist.vectors)
        path = {net: () for net in start}
        queue = deque(start)
        reached = []
        while queue:
            net = queue.popleft()
            for instance, pin in self.loads.get(net, []):
                if instance == "assign":
                    targets = [pin]
                    through = path[net]
                else:
                    library = self.cell_of(instance)
                    if library["sequential"]:
                        reached.append((instance, pin, path[net]))
                        continue
                    targets = self.outputs(instance)
                    through = path[net] + (instance,)
                for target in targets:
                    if target not in path:
                        path[target] = through
                        queue.append(target)
        return reached

    def clock_sources(self, instance):
        """Clock ports behind a sequential cell's clock pins, through buffers, logic and clock gates."""
        library = self.cell_of(instance)
        nets = self.inputs(instance, only=library["clock"])
        sources = set()
        seen = set()
        while nets:
            net = nets.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = self.driver.get(net)
            if driver is None:
                sources.add(f"undriven net {net}")
            elif driver[0] == "port":
                sources.add(driver[1])
            elif driver[0] == "assign":
                nets.append(driver[1])
            else:
                source = self.cell_of(driver[0])
                if source["gate"]:
                    nets += self.inputs(driver[0], only=source["clock"])
                elif source["sequential"]:
                    sources.add(f"register {base_name(driver[0])}")
                else:
                    nets += self.inputs(driver[0])
        return sources


# REPORT
def describe(instances, limit=12):
    groups = defaultdict(int)
    for instance in instances:
        groups[group_name(instance)] += 1
    names = [f"{name} ({count})" if count > 1 else name for name, count in sorted(groups.items())]
    if len(names) > limit:
        names = names[:limit] + [f"and {len(names) - limit} more"]
    return ", ".join(names)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--top", default="gjovik_srx")
    parser.add_argument("--reset", default="rf_rst_n", help="reset port to follow")
    parser.add_argument("--chain", default="u_clk_rst.u_rf_rst.stage*",
                        help="flops that the reset may clear (instance names, * wildcard)")
    parser.add_argument("--chain-clock", default="rf_clk", help="clock port of those flops")
    args = parser.parse_args()

    try:
        cells = {}
        for path in args.liberty:
            read_liberty(path, cells)
        netlist = read_netlist(args.netlist, args.top)
        if netlist.ports.get(args.reset) != "input":
            raise CheckError(f"{args.netlist}: no input port {args.reset}")
        graph = Graph(netlist, cells)
        reached = graph.reach(args.reset)
    except (CheckError, OSError, ValueError) as error:
        print(f"check_resets: cannot run: {error}")
        return 1

    chain = [name for name, (cell, _) in netlist.instances.items()
             if cells[cell]["sequential"] and fnmatch.fnmatchcase(base_name(name), args.chain)]
    chain_reset = set()
    faults = defaultdict(lambda: defaultdict(list))   # domain -> gates passed -> flops
    for instance, pin, through in reached:
        library = graph.cell_of(instance)
        if pin not in library["async"] and pin not in library["clock"]:
            continue
        if instance in chain and pin in library["async"]:
            chain_reset.add(instance)
            continue
        domain = " and ".join(sorted(graph.clock_sources(instance))) or "no clock"
        role = "asynchronous" if pin in library["async"] else "clock"
        gates = ", ".join(f"{netlist.instances[gate][0]} {base_name(gate)}" for gate in through[:3])
        if len(through) > 3:
            gates += f" and {len(through) - 3} more"
        faults[domain][(role, gates or "a direct wire")].append(instance)

    problems = []
    if not chain:
        problems.append(f"no flop matches the chain {args.chain}")
    for instance in chain:
        clocks = graph.clock_sources(instance)
        if clocks != {args.chain_clock}:
            problems.append(f"chain flop {base_name(instance)} is clocked from {', '.join(sorted(clocks))}, "
                            f"not {args.chain_clock}")
        if instance not in chain_reset:
            problems.append(f"chain flop {base_name(instance)} is not cleared by {args.reset}")
    for domain in sorted(faults):
        for (role, gates), flops in sorted(faults[domain].items()):
            problems.append(f"{args.reset} reaches the {role} pins of {len(flops)} {domain} flops "
                            f"through {gates}: {describe(flops)}")

    if problems:
        for problem in problems:
            print(f"check_resets: FAIL: {problem}")
        return 1
    print(f"check_resets: PASS: {args.reset} reaches the asynchronous pins of {len(chain_reset)} flops, "
          f"all in its chain ({describe(chain_reset)}, on {args.chain_clock}); "
          f"{len(netlist.instances)} cells read")
    return 0


if __name__ == "__main__":
    sys.exit(main())
