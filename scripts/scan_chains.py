#!/usr/bin/env python3
import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\]:;,.=#]")
SKIPPED = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
DIRECTIONS = ("input", "output", "inout")
SCAN_FLOPS = ("SDFH", "SDFL")
TIE_OUTPUTS = (("TIELO", "L"), ("TIEHI", "H"))


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.aliases = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def port_bits(self, direction):
        return [bit for name, port_direction in self.ports.items() if port_direction == direction
                for bit in self.bits(name)]


class Parser:
    def __init__(self, text, path):
        self.tokens = TOKEN.findall(SKIPPED.sub(" ", text))
        self.position = 0
        self.path = path
        leftover = TOKEN.sub(" ", SKIPPED.sub(" ", text)).split()
        if leftover:
            raise NetlistError(f"{path}: unreadable text '{leftover[0]}'")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError(f"{self.path}: unexpected end of file")
        if expected is not None and token != expected:
            raise NetlistError(f"{self.path}: expected '{expected}' but found '{token}' at token {self.position}")
        self.position += 1
        return token

    def number(self):
        token = self.take()
        if not token.isdigit():
            raise NetlistError(f"{self.path}: expected a number but found '{token}'")
        return int(token)

    def modules(self):
        modules = {}
        while self.peek() is not None:
            self.take("module")
            module = self.module()
            modules[module.name] = module
        return modules

    def module(self):
        module = Module(self.take())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                self.take()
            self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in DIRECTIONS or token == "wire":
                self.declaration(module, token)
            elif token == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{self.path}: assign of {len(right)} bits to {len(left)} in {module.name}")
                module.aliases.extend(zip(left, right))
            else:
                self.instance(module, token)

    def declaration(self, module, kind):
        bounds = None
        if self.peek() == "[":
            self.take("[")
            msb = self.number()
            self.take(":")
            lsb = self.number()
            self.take("]")
            bounds = (msb, lsb)
        while True:
            name = self.take()
            if bounds is not None:
                module.ranges[name] = bounds
            if kind in DIRECTIONS:
                module.ports[name] = kind
            if self.take() == ";":
                return

    def instance(self, module, master):
        if self.peek() == "#":
            raise NetlistError(f"{self.path}: parameters on an instance of {master} are not expected")
        name = self.take()
        pins = {}
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((master, name, pins))

    # bits of a connection, most significant first
    def expression(self, module):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        if "'" in token:
            return ["'constant"] * int(token.split("'")[0])
        if self.peek() == "[":
            self.take("[")
            msb = self.number()
            if self.peek() == ":":
                self.take(":")
                lsb = self.number()
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [f"{token}[{index}]" for index in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{token}[{msb}]"]
        return module.bits(token)


class Nets:
    def __init__(self, module):
        self.parent = {}
        for left, right in module.aliases:
            self.join(left, right)

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second


def trace_module(module, modules, traced, used=frozenset()):
    nets = Nets(module)
    loads = {}
    for index, (master, name, pins) in enumerate(module.instances):
        for pin, bits in pins.items():
            for position, bit in enumerate(bits):
                loads.setdefault(nets.find(bit), []).append((index, pin, position))
    outputs = {}
    for bit in module.bits("scan_out") if "scan_out" in module.ports else []:
        outputs.setdefault(nets.find(bit), []).append(bit)

    # the chain points that a net reaches through buffers and inverters
    def reach(start):
        found = []
        seen = set()
        frontier = [(nets.find(start), 0)]
        while frontier:
            net, parity = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            for port in outputs.get(net, []):
                found.append(("port", port, parity))
            for index, pin, position in loads.get(net, []):
                master = module.instances[index][0]
                pins = module.instances[index][2]
                if master.startswith(SCAN_FLOPS) and pin == "SI":
                    found.append(("flop", index, parity))
                elif master.startswith(("BUF", "HB")) and pin == "A" and pins.get("Y"):
                    frontier.append((nets.find(pins["Y"][0]), parity))
                elif master.startswith("INV") and pin == "A" and pins.get("Y"):
                    frontier.append((nets.find(pins["Y"][0]), parity ^ 1))
                elif master in traced and pin == "scan_in":
                    bit = modules[master].bits("scan_in")[position]
                    found.append(("block", (index, int(bit[8:-1])), parity))
        return found

    chains = {}
    problems = []
    visited = {}
    flops = []
    spares = []
    used_flops = 0
    for index, (master, name, _) in enumerate(module.instances):
        if master.startswith(SCAN_FLOPS):
            plain_name = name.lstrip("\\")
            if plain_name.startswith("spare_") and plain_name not in used:
                spares.append(index)
            else:
                flops.append(index)
                used_flops += plain_name in used

    # spare flops, tied and open
    ports = {nets.find(bit) for direction in DIRECTIONS for bit in module.port_bits(direction)}
    for index in spares:
        _, name, pins = module.instances[index]
        for pin in ("CLK", "SE", "D", "SI"):
            bits = pins.get(pin, [])
            if len(bits) != 1 or bits[0] == "'constant":
                state = "on a constant" if bits else "open"
                problems.append(f"spare flop {name}: {pin} is {state}, not on a tie cell")
                continue
            net = nets.find(bits[0])
            ties = sum(module.instances[load][0].startswith(tie) and load_pin == output
                       for load, load_pin, _ in loads.get(net, []) for tie, output in TIE_OUTPUTS)
            if net in ports:
                problems.append(f"spare flop {name}: {pin} is on {bits[0]}, a port of {module.name}")
            elif ties != 1:
                problems.append(f"spare flop {name}: {pin} is on {bits[0]}, which {ties or 'no'} tie cells drive")
        if pins.get("QN"):
            net = nets.find(pins["QN"][0])
            others = [load for load in loads.get(net, []) if load[:2] != (index, "QN")]
            if others or net in ports:
                problems.append(f"spare flop {name}: QN is connected to {pins['QN'][0]}")
    spare_set = set(spares)

    inputs = [bit for bit in module.port_bits("input") if re.fullmatch(r"scan_in\[\d+\]", bit)]
    for start in sorted(inputs, key=lambda bit: int(bit[8:-1])):
        chain = int(start[8:-1])
        chains[chain] = None
        net = start
        length = 0
        inversions = 0
        added = 0
        blocks = []
        last = "its scan input"
        while True:
            points = reach(net)
            if len(points) != 1:
                what = "no further scan point" if not points else f"{len(points)} scan points"
                problems.append(f"chain {chain}: {what} after {length} flops, behind {last}")
                break
            kind, target, parity = points[0]
            inversions += parity
            if kind == "port":
                if target == f"scan_out[{chain}]":
                    chains[chain] = (length, inversions % 2, blocks, added)
                else:
                    problems.append(f"chain {chain}: ends on {target}")
                break
            if kind == "flop":
                master, name, pins = module.instances[target]
                if target in spare_set:
                    problems.append(f"chain {chain}: passes spare flop {name}")
                if target in visited:
                    problems.append(f"chain {chain}: {name} is on chain {visited[target]} too")
                    break
                if not pins.get("QN"):
                    problems.append(f"chain {chain}: {name} has no QN connection")
                    break
                visited[target] = chain
                last = name
                length += 1
                added += name.lstrip("\\") in used
                inversions += 1
                net = pins["QN"][0]
                continue
            index, block_chain = target
            master, name, pins = module.instances[index]
            inner = traced[master].get(block_chain)
            outputs_of_block = modules[master].bits("scan_out")
            port = f"scan_out[{block_chain}]"
            connected = len(pins.get("scan_out", [])) == len(outputs_of_block)
            if inner is None or port not in outputs_of_block or not connected:
                problems.append(f"chain {chain}: {name} chain {block_chain} is not traced, or its output is open")
                break
            blocks.append((name, block_chain, inner[0]))
            last = f"{name}/{port}"
            length += inner[0]
            inversions += inner[1]
            added += inner[3]
            net = pins["scan_out"][outputs_of_block.index(port)]
    missed = [module.instances[index][1] for index in flops if index not in visited]
    if missed:
        problems.append(f"{len(missed)} of {len(flops)} scan flops of {module.name} are on no chain, first {missed[0]}")
    return chains, problems, len(flops), len(spares), used_flops


def read_modules(paths):
    modules = {}
    for path in paths:
        with open(path) as netlist:
            modules.update(Parser(netlist.read(), path).modules())
    return modules


# lower levels first, so that a chain through a block takes the block's own chain
def trace_all(modules, top, used):
    traced = {}
    problems = []
    lines = []
    found_used = set()
    order = [name for name in modules if name != top] + [top]
    for name in order:
        module = modules[name]
        if "scan_in" not in module.ports:
            continue
        chains, module_problems, flop_count, spare_count, used_flops = trace_module(module, modules, traced, used)
        traced[name] = {index: chain for index, chain in chains.items() if chain is not None}
        problems.extend(f"{name}: {problem}" for problem in module_problems)
        if used:
            found_used.update(instance.lstrip("\\") for _, instance, _ in module.instances)
            lines.append(f"{name}: {flop_count} scan flops ({used_flops} of them used spares), {len(chains)} chains, "
                         f"{spare_count} spare flops apart")
        else:
            lines.append(f"{name}: {flop_count} scan flops, {len(chains)} chains, {spare_count} spare flops apart")
        for index in sorted(chains):
            chain = chains[index]
            if chain is None:
                lines.append(f"  chain {index:2}: not traced")
                continue
            through = "".join(f", then {block} chain {block_chain} ({inner} flops)"
                              for block, block_chain, inner in chain[2])
            own = chain[0] - sum(inner for _, _, inner in chain[2])
            lines.append(f"  chain {index:2}: {chain[0]:5} flops ({own} here{through}), "
                         f"{'inverting' if chain[1] else 'not inverting'}")
    for name in sorted(used - found_used):
        problems.append(f"used spare {name} is in none of the traced modules")
    return traced, problems, lines


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a routed netlist.")
    parser.add_argument("--netlist", action="append", required=True, help="netlist file, lower levels too")
    parser.add_argument("--top", required=True, help="module whose chains are traced")
    parser.add_argument("--header", required=True, help="SystemVerilog include with the chain figures")
    parser.add_argument("--chains", type=int, required=True, help="number of chains the level must have")
    parser.add_argument("--pattern-bits", type=int, default=256, help="bits compared behind the longest chain")
    parser.add_argument("--used-spares", help="file naming the spare cells that a change uses, one a line; "
                        "their flops are traced as chained registers")
    parser.add_argument("--base-netlist", action="append", default=[],
                        help="netlist file of the layout that the change starts from, lower levels too; each chain "
                        "must then be as long as there, plus the used spare flops on it")
    arguments = parser.parse_args()

    used = set()
    if arguments.used_spares:
        try:
            with open(arguments.used_spares) as listing:
                used = {line.strip() for line in listing if line.strip()}
        except OSError as error:
            print(f"used spares not read: {error}")
            return 1
        others = sorted(name for name in used if not name.startswith("spare_"))
        if not used or others:
            print(f"{arguments.used_spares}: " + (f"{others[0]} is no spare cell" if others else "names no spare cell"))
            return 1

    try:
        modules = read_modules(arguments.netlist)
        base_modules = read_modules(arguments.base_netlist)
    except (OSError, NetlistError) as error:
        print(f"netlist not read: {error}")
        return 1
    for names, role in ((modules, "netlists"), (base_modules, "base netlists")):
        if arguments.top not in names and (names or role == "netlists"):
            print(f"module {arguments.top} is not in the {role}")
            return 1

    traced, problems, lines = trace_all(modules, arguments.top, used)
    for line in lines:
        print(line)

    top = modules[arguments.top]
    count = len([bit for bit in top.port_bits("input") if re.fullmatch(r"scan_in\[\d+\]", bit)])
    chains = traced.get(arguments.top, {})
    lengths = [chains.get(index, (-1, 0))[0] for index in range(count)]
    inverts = [chains.get(index, (-1, 0))[1] for index in range(count)]
    if count != arguments.chains:
        problems.append(f"{arguments.top}: {count} scan inputs for {arguments.chains} chains")
    longest = max(lengths + [0])
    with open(arguments.header, "w") as header:
        header.write("// written by scripts/scan_chains.py from the netlists\n")
        header.write(f"localparam int CHAINS = {max(count, 1)};\n")
        header.write(f"localparam int PATTERN_BITS = {arguments.pattern_bits};\n")
        header.write(f"localparam int CYCLES = {longest + arguments.pattern_bits};\n")
        header.write(f"localparam int CHAIN_LENGTH [CHAINS] = '{{{', '.join(map(str, lengths or [-1]))}}};\n")
        header.write(f"localparam bit CHAIN_INVERTS [CHAINS] = '{{{', '.join(map(str, inverts or [0]))}}};\n")

    # against the base
    if base_modules:
        base_traced, base_problems, _ = trace_all(base_modules, arguments.top, set())
        problems.extend(f"base: {problem}" for problem in base_problems)
        base_chains = base_traced.get(arguments.top, {})
        same = 0
        for index in range(count):
            if index not in chains or index not in base_chains:
                problems.append(f"chain {index} is not traced in both layouts")
                continue
            length, base_length, added = chains[index][0], base_chains[index][0], chains[index][3]
            if length != base_length + added:
                problems.append(f"chain {index}: {length} flops, {base_length} in the base and {added} used spare "
                                f"flop{'' if added == 1 else 's'} on it")
            elif added:
                print(f"chain {index:2}: {length} flops, {base_length} in the base and {added} used spare "
                      f"flop{'' if added == 1 else 's'}")
            else:
                same += 1
        print(f"{same} other chains as long as in the base")

    for problem in problems:
        print(f"problem: {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
