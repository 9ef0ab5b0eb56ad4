#!/usr/bin/env python3
import argparse
import csv
import fnmatch
import re
import subprocess
import sys
import tempfile
from collections import defaultdict, deque
from pathlib import Path

BALANCE = 0.02

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


# NETLIST
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}       # name: direction
        self.ranges = {}      # name: (msb, lsb)
        self.cells = {}       # instance: (cell, {pin: net})
        self.parent = {}      # union of nets joined by assign

    def find(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.parent[a] = b

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


def unescape(token):
    return token[1:] if token.startswith("\\") else token


def tokens_of(path):
    with open(path) as source:
        text = source.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def parse_expression(module, tokens, index):
    # bits of one expression, most significant first
    token = tokens[index]
    if token == "{":
        bits = []
        index += 1
        while tokens[index] != "}":
            part, index = parse_expression(module, tokens, index)
            bits += part
            if tokens[index] == ",":
                index += 1
        return bits, index + 1
    if "'" in token:
        width = int(token.split("'")[0])
        return [f"const:{token}"] * width, index + 1
    name = unescape(token)
    index += 1
    if tokens[index] == "[":
        msb = int(tokens[index + 1])
        if tokens[index + 2] == ":":
            lsb = int(tokens[index + 3])
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)], index + 5
        return [f"{name}[{msb}]"], index + 3
    return module.bits(name), index


def parse_netlist(path, modules):
    tokens = tokens_of(path)
    index = 0
    module = None
    while index < len(tokens):
        token = tokens[index]
        if token == "module":
            module = Module(unescape(tokens[index + 1]))
            modules[module.name] = module
            while tokens[index] != ";":
                index += 1
            index += 1
        elif token == "endmodule":
            module = None
            index += 1
        elif token in ("input", "output", "inout", "wire"):
            index += 1
            width = None
            if tokens[index] == "[":
                width = (int(tokens[index + 1]), int(tokens[index + 3]))
                index += 5
            while tokens[index] != ";":
                if tokens[index] != ",":
                    name = unescape(tokens[index])
                    if width:
                        module.ranges[name] = width
                    if token != "wire":
                        module.ports[name] = token
                index += 1
            index += 1
        elif token == "assign":
            left, index = parse_expression(module, tokens, index + 1)
            right, index = parse_expression(module, tokens, index + 1)
            for a, b in zip(left, right):
                if not b.startswith("const:"):
                    module.join(a, b)
            index += 1
        elif module is not None:
            cell = unescape(token)
            instance = unescape(tokens[index + 1])
            index += 2
            pins = {}
            if tokens[index] == "(":
                index += 1
                while tokens[index] != ")":
                    if tokens[index] == ".":
                        pin = unescape(tokens[index + 1])
                        index += 3
                        bits = []
                        if tokens[index] != ")":
                            bits, index = parse_expression(module, tokens, index)
                        pins[pin] = bits
                        index += 1
                    else:
                        index += 1
                index += 1
            module.cells[instance] = (cell, pins)
            index += 1
        else:
            index += 1


def pin_bits(modules, cell, pin, bits):
    child = modules.get(cell)
    if child is None or pin not in child.ranges:
        return [(pin, bit) for bit in bits[-1:]]
    return list(zip(child.bits(pin), bits))


def connect(modules):
    loads = {}
    ports = {}
    for module in modules.values():
        table = defaultdict(list)
        for instance, (cell, pins) in module.cells.items():
            for pin, bits in pins.items():
                for name, bit in pin_bits(modules, cell, pin, bits):
                    if not bit.startswith("const:"):
                        table[module.find(bit)].append((instance, name))
        loads[module.name] = table
        port_table = {}
        for port in module.ports:
            for bit in module.bits(port):
                port_table[module.find(bit)] = bit
        ports[module.name] = port_table
    return loads, ports


# WALK
class Design:
    def __init__(self, modules, top):
        self.modules = modules
        self.top = top
        self.loads, self.ports = connect(modules)
        self.back = {}
        for module in modules.values():
            back = {}
            for port in module.ports:
                for bit in module.bits(port):
                    back[bit] = module.find(bit)
            self.back[module.name] = back

    def net_at(self, path, instance, pin):
        module = self.modules[path[-1][1]]
        cell, pins = module.cells[instance]
        for name, bit in pin_bits(self.modules, cell, pin.split("[")[0], pins.get(pin.split("[")[0], [])):
            if name == pin:
                return module.find(bit)
        return None

    def successors(self, path, net):
        # scan inputs and scan_out ports reached through buffers, inverters and hierarchy
        found = []
        queue = deque([(path, net, 0)])
        seen = set()
        while queue:
            path, net, parity = queue.popleft()
            if (path, net) in seen:
                continue
            seen.add((path, net))
            module_name = path[-1][1]
            port = self.ports[module_name].get(net)
            if port is not None and port.startswith("scan_out["):
                if len(path) == 1:
                    found.append(("port", port, path, parity))
                else:
                    parent = path[:-1]
                    up = self.net_at(parent, path[-1][0], port)
                    if up is not None:
                        queue.append((parent, up, parity))
            for instance, pin in self.loads[module_name].get(net, []):
                cell = self.modules[module_name].cells[instance][0]
                if cell in self.modules:
                    if pin.startswith("scan_in"):
                        inner = self.back[cell].get(pin)
                        queue.append((path + ((instance, cell),), inner, parity))
                elif cell.startswith("SDFH") and pin == "SI":
                    found.append(("register", instance, path, parity))
                elif cell.startswith("DLL") and pin == "D":
                    found.append(("latch", instance, path, parity))
                elif re.match(r"(BUF|HB)", cell) and pin == "A":
                    queue.append((path, self.net_at(path, instance, "Y"), parity))
                elif cell.startswith("INV") and pin == "A":
                    queue.append((path, self.net_at(path, instance, "Y"), parity ^ 1))
        return found

    def data_successors(self, path, instance):
        found = []
        queue = deque([self.net_at(path, instance, "QN")])
        seen = set()
        module = self.modules[path[-1][1]]
        while queue:
            net = queue.popleft()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in self.loads[module.name].get(net, []):
                cell = module.cells[name][0]
                if cell.startswith("SDFH") and pin == "D":
                    found.append(hierarchical(path, name))
                elif re.match(r"(BUF|HB|INV)", cell) and pin == "A":
                    queue.append(self.net_at(path, name, "Y"))
        return found

    def clock_root(self, path, instance):
        net = self.net_at(path, instance, "CLK")
        while True:
            module_name = path[-1][1]
            port = self.ports[module_name].get(net)
            if port is not None:
                if len(path) == 1:
                    return port
                net = self.net_at(path[:-1], path[-1][0], port)
                path = path[:-1]
                continue
            driver = None
            for name, pin in self.loads[module_name].get(net, []):
                cell = self.modules[module_name].cells[name][0]
                if pin in ("Y", "GCLK", "QN", "Q"):
                    driver = (name, cell, pin)
            if driver is None:
                return net
            name, cell, pin = driver
            if cell.startswith("ICG"):
                net = self.net_at(path, name, "CLK")
            elif re.match(r"(BUF|HB)", cell):
                net = self.net_at(path, name, "A")
            else:
                return "/".join([step[0] for step in path[1:]] + [net])

    def cells(self, path=None):
        path = path or ((None, self.top),)
        for instance, (cell, _) in self.modules[path[-1][1]].cells.items():
            if cell in self.modules:
                yield from self.cells(path + ((instance, cell),))
            else:
                yield "/".join([step[0] for step in path[1:]] + [instance]), cell


def hierarchical(path, instance):
    return "/".join([step[0] for step in path[1:]] + [instance])


def normal(name):
    return name.replace("\\", "")


def netlist_of(path, folder, index):
    if not path.endswith(".odb"):
        return path
    verilog = Path(folder) / f"{index}_{Path(path).stem}.v"
    script = Path(folder) / "write_verilog.tcl"
    script.write_text(f"read_db {{{path}}}\nwrite_verilog {{{verilog}}}\n")
    subprocess.run(["openroad", "-exit", "-no_init", "-threads", "1", str(script)],
                   check=True, capture_output=True)
    return str(verilog)


# CHECKS
def check(arguments):
    errors = []
    modules = {}
    with tempfile.TemporaryDirectory() as folder:
        for index, path in enumerate(arguments.netlists):
            parse_netlist(netlist_of(path, folder, index), modules)
    used = {cell for module in modules.values() for cell, _ in module.cells.values()}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise RuntimeError(f"expected one top module, found {tops}")
    design = Design(modules, tops[0])

    chains = defaultdict(list)
    with open(arguments.map) as source:
        for row in csv.DictReader(source):
            chains[int(row["chain"])].append((int(row["order"]), normal(row["instance"]), int(row["inverting"])))
    if sorted(chains) != list(range(arguments.chains)):
        errors.append(f"map holds chains {sorted(chains)}, expected 0 to {arguments.chains - 1}")
    mapped = {}
    for chain, rows in chains.items():
        rows.sort()
        if [row[0] for row in rows] != list(range(len(rows))):
            errors.append(f"chain {chain}: map orders are not 0 to {len(rows) - 1}")
        for _, name, _ in rows:
            if name in mapped:
                errors.append(f"{name} is in chains {mapped[name]} and {chain}")
            mapped[name] = chain

    # Every scan register and latch is in the map, and every plain flop is excluded.
    for name, cell in design.cells():
        if cell.startswith("SDFH") or cell.startswith("DLL"):
            if name not in mapped:
                errors.append(f"{cell} {name} is in no chain")
        elif re.match(r"(DFF|DHL|SDFL)", cell):
            if not any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.exclude):
                errors.append(f"{cell} {name} is not scanned")

    lengths = {}
    top_path = ((None, design.top),)
    for chain in range(arguments.chains):
        start = design.back[design.top].get(f"scan_in[{chain}]")
        if start is None:
            errors.append(f"no port scan_in[{chain}]")
            continue
        walked = []
        visited = set()
        registers = 0
        last_register = None
        net = start
        path = top_path
        while True:
            found = design.successors(path, net)
            if len(found) != 1:
                where = walked[-1][0] if walked else f"scan_in[{chain}]"
                names = ", ".join(f"{kind} {item}" for kind, item, _, _ in found) or "nothing"
                errors.append(f"chain {chain}: after {where} the chain reaches {names}")
                break
            kind, item, path, parity = found[0]
            if kind == "port":
                if item != f"scan_out[{chain}]":
                    errors.append(f"chain {chain}: ends at {item}")
                if walked:
                    walked[-1] = (walked[-1][0], walked[-1][1] ^ parity, *walked[-1][2:])
                break
            name = hierarchical(path, item)
            if name in visited:
                errors.append(f"chain {chain}: loops at {name}")
                break
            visited.add(name)
            if walked:
                walked[-1] = (walked[-1][0], walked[-1][1] ^ parity, *walked[-1][2:])
            root = design.clock_root(path, item)
            if kind == "register":
                if last_register is not None and walked[-1][2] != "latch":
                    previous_name, previous_root, previous_path = last_register
                    if previous_root != root or previous_path != path:
                        errors.append(f"chain {chain}: {previous_name} ({previous_root}) to {name} ({root}) without a lockup latch")
                last_register = (name, root, path)
                registers += 1
                walked.append((name, 1, "register", (path, item)))
                net = design.net_at(path, item, "QN")
            else:
                walked.append((name, 0, "latch", (path, item)))
                net = design.net_at(path, item, "Q")
        lengths[chain] = registers

        expected = [(name, inverting) for _, name, inverting in chains.get(chain, [])]
        actual = [(name, inverting) for name, inverting, _, _ in walked]
        if actual != expected:
            for position, (want, got) in enumerate(zip(expected + [None] * len(actual), actual + [None] * len(expected))):
                if want != got:
                    errors.append(f"chain {chain}: element {position} is {got} in the netlist and {want} in the map")
                    break
        # A synchronizer's first stage shifts only into its own second stage.
        registers_only = [(name, where) for name, _, kind, where in walked if kind == "register"]
        for position, (name, (path, item)) in enumerate(registers_only):
            if fnmatch.fnmatchcase(name, "*stage0_q*"):
                second = design.data_successors(path, item)
                following = registers_only[position + 1][0] if position + 1 < len(registers_only) else "scan_out"
                if [following] != second:
                    errors.append(f"chain {chain}: synchronizer stage {name} shifts into {following}, not {second}")

    # REPORT
    print("chain  length  latches")
    for chain in range(arguments.chains):
        latches = sum(1 for _, name, _ in chains.get(chain, []) if name.rsplit("/", 1)[-1].startswith("scan_lockup_"))
        print(f"{chain:5d}  {lengths.get(chain, 0):6d}  {latches:7d}")
    if lengths:
        longest = max(lengths.values())
        shortest = min(lengths.values())
        spread = (longest - shortest) / max(1, longest)
        print(f"registers {sum(lengths.values())}, chains {shortest} to {longest}, spread {100 * spread:.2f}% (limit {100 * BALANCE:.0f}%)")
        if spread > BALANCE:
            errors.append(f"chains differ by {100 * spread:.2f}%, over {100 * BALANCE:.0f}%")
    return errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--map", required=True, help="chain map CSV")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--exclude", action="append", default=[], help="plain flops allowed, a glob pattern (repeatable)")
    parser.add_argument("netlists", nargs="+", help="top netlist or database, then those of its hardened blocks")
    arguments = parser.parse_args()
    try:
        errors = check(arguments)
    except Exception as error:  # a check that cannot run fails
        errors = [f"check could not run: {error!r}"]
    for error in errors[:50]:
        print(f"ERROR {error}")
    if len(errors) > 50:
        print(f"ERROR and {len(errors) - 50} more")
    print("CHAINS FAIL" if errors else "CHAINS PASS")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
