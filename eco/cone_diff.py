#!/usr/bin/env python3
"""Functional patch between two gate netlists of one level, for a routed-database ECO.

Synthesis merges, renames and inverts registers of unchanged units differently from one run to
the next, which no matching by names and inputs undoes. Only registers of the units that the
change touches are therefore compared (--scope), and the differences found elsewhere are counted
and left to the equivalence check.
"""

import argparse
import fnmatch
import glob
import gzip
import hashlib
import os
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "H", "L", "GCLK"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC_DFF)")
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhd][0-9a-fA-FxXzZ_]+|\d+|\[|\]|:|,|\{|\}|\(|\)|\.|;|=|#")


def normal(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, top):
        self.top = top
        self.module = None
        self.widths = {}
        self.inputs = set()
        self.outputs = set()
        self.cells = {}
        self.alias = {}
        with open(path) as source:
            text = re.sub(r"/\*.*?\*/", "", source.read(), flags=re.S)
        text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
        for statement in text.split(";"):
            self.statement(TOKEN.findall(statement))

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def statement(self, tokens):
        if tokens and tokens[0] == "endmodule":
            self.module = None
            tokens = tokens[1:]
        if tokens and tokens[0] == "module":
            self.module = normal(tokens[1])
            return
        if not tokens or self.module != self.top:
            return
        kind = tokens[0]
        if kind in ("input", "output", "wire", "inout"):
            width = None
            rest = tokens[1:]
            if rest and rest[0] == "[":
                width = (int(rest[1]), int(rest[3]))
                rest = rest[5:]
            for name in [normal(t) for t in rest if t != ","]:
                self.widths[name] = width
                bits = self.bits_of(name)
                if kind == "input":
                    self.inputs.update(bits)
                elif kind == "output":
                    self.outputs.update(bits)
            return
        if kind == "assign":
            split = tokens.index("=")
            left = self.expression(tokens[1:split])
            right = self.expression(tokens[split + 1:])
            for target, source in zip(left, right):
                if target != source:
                    self.alias[target] = source
            return
        cell, name = tokens[0], normal(tokens[1])
        pins = {}
        index = tokens.index("(") + 1
        while index < len(tokens):
            if tokens[index] == ".":
                pin = tokens[index + 1]
                depth = 0
                start = index + 3
                index = start
                while True:
                    if tokens[index] == "(":
                        depth += 1
                    elif tokens[index] == ")":
                        if depth == 0:
                            break
                        depth -= 1
                    index += 1
                bits = self.expression(tokens[start:index])
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for bit, net in enumerate(reversed(bits)):
                        pins[f"{pin}[{bit}]"] = net
            index += 1
        self.cells[name] = (cell, pins)

    def bits_of(self, name):
        if self.widths.get(name) is None:
            return [name]
        high, low = self.widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def expression(self, tokens):
        bits = []
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token in ("{", "}", ","):
                index += 1
                continue
            constant = re.match(r"(\d+)'([bhd])(\S+)", token)
            if constant:
                width, base, digits = int(constant.group(1)), constant.group(2), constant.group(3)
                value = int(digits.replace("_", "").replace("x", "0").replace("z", "0"),
                            {"b": 2, "h": 16, "d": 10}[base])
                bits.extend(f"const{(value >> bit) & 1}" for bit in reversed(range(width)))
                index += 1
                continue
            name = normal(token)
            if index + 1 < len(tokens) and tokens[index + 1] == "[":
                if tokens[index + 3] == ":":
                    high, low = int(tokens[index + 2]), int(tokens[index + 4])
                    step = -1 if high >= low else 1
                    bits.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
                    index += 6
                else:
                    bits.append(f"{name}[{tokens[index + 2]}]")
                    index += 4
                continue
            if self.widths.get(name) is not None:
                bits.extend(self.bits_of(name))
            else:
                bits.append(name)
            index += 1
        return bits

    def connect(self):
        """Drivers and structure of every net, after aliases are resolved."""
        self.driver = {}
        for name, (cell, pins) in self.cells.items():
            for pin, net in list(pins.items()):
                pins[pin] = self.find(net)
            if KIT_CELL.search(cell):
                for pin, net in pins.items():
                    if pin in OUTPUT_PINS:
                        self.driver[net] = (name, pin)

    def combinational(self, name):
        cell = self.cells[name][0]
        return bool(KIT_CELL.search(cell)) and not SEQUENTIAL.match(cell)


WIDTH = 12288
EXTRA = 0
MASK = (1 << WIDTH) - 1
OVERRIDES = {}


def random_word(label, width=WIDTH):
    digest = hashlib.shake_256(label.encode()).digest(width // 8 + 1)
    return int.from_bytes(digest, "little") & ((1 << width) - 1)


# Inputs take uniform bits in the first third of the word, mostly zeros in the second and mostly
# ones in the last, so that compares against registers and small constants are met. Vectors
# added for compares that stay constant follow, each with the bits that meet its compare.
def input_word(label):
    third = WIDTH // 3
    words = [random_word(f"{label} {index}", third) for index in range(9)]
    low = words[1] & words[2] & words[3] & words[4]
    high = words[5] | words[6] | words[7] | words[8]
    word = words[0] | (low << third) | (high << 2 * third)
    if EXTRA:
        extra = random_word(f"{label} extra", EXTRA)
        for index, bit in OVERRIDES.get(label, ()):
            extra = extra | (1 << index) if bit else extra & ~(1 << index)
        word |= extra << WIDTH
    return word


def add_vectors(vectors):
    global EXTRA, MASK
    for vector in vectors:
        for label, bit in vector:
            OVERRIDES.setdefault(label, []).append((EXTRA, bit))
        EXTRA += 1
    MASK = (1 << (WIDTH + EXTRA)) - 1


def read_functions(folder):
    """Output functions of the kit's cells, by name without the threshold-voltage suffix."""
    functions = {}
    for path in sorted(glob.glob(os.path.join(folder, "*_RVT_TT_*.lib*"))):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as source:
            cell = pin = None
            for line in source:
                match = re.match(r"\s*cell\s*\(\s*(\S+?)_ASAP7_75t_R\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*(\w+)\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"(.*)"', line)
                if match and cell and pin:
                    text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions[(cell, pin)] = compile(text, f"{cell}/{pin}", "eval")
    return functions


# A compare of many bits reads constant over random words, which would make every compare equal.
# For a gate whose word is constant or nearly so although an input varies, the exact truth table over the
# registers and ports behind it (up to 20 of them) gives an input vector that meets the compare,
# and the vectors so found are added to every input's word for the next round. A larger cone
# keeps its constant word, and a change that this hides fails the equivalence check.
EXACT_INPUTS = 20
RARE_BITS = 16


def variable_table(index, count):
    table = ((1 << (1 << index)) - 1) << (1 << index)
    length = 2 << index
    while length < (1 << count):
        table |= table << length
        length *= 2
    return table


def rare(word):
    ones = bin(word).count("1")
    return min(ones, WIDTH + EXTRA - ones) < RARE_BITS


def net_values(netlist, functions, ident, vectors=None):
    """Random-simulation word of every net, with registers known by their identity. Nets of equal
    words are taken as equal functions, which the equivalence check proves afterwards."""
    memo = {}

    def label(net):
        if net in netlist.inputs:
            return "port " + net
        if net in netlist.driver:
            name, pin = netlist.driver[net]
            return f"reg {ident[name]} {pin}"
        if net in netlist.partitions:
            return "partition %s %s" % netlist.partitions[net][0]
        return "undriven " + net

    def leaf(net):
        if net.startswith("const"):
            return MASK if net[5] == "1" else 0
        return input_word(label(net))

    def visit(root):
        stack = [root]
        while stack:
            net = stack[-1]
            if net in memo:
                stack.pop()
                continue
            driver = netlist.driver.get(net)
            if driver is None or not netlist.combinational(driver[0]):
                memo[net] = leaf(net)
                stack.pop()
                continue
            cell, pins = netlist.cells[driver[0]]
            waiting = [other for pin, other in pins.items() if pin not in OUTPUT_PINS and other not in memo]
            if waiting:
                stack.extend(waiting)
                continue
            inputs = {pin: memo[other] for pin, other in pins.items() if pin not in OUTPUT_PINS}
            code = functions.get((KIT_CELL.sub("", cell), driver[1]))
            if code is None:
                raise SystemExit(f"no function for {cell}/{driver[1]}")
            word = eval(code, {}, inputs) & MASK
            if vectors is not None and rare(word) and any(value not in (0, MASK) for value in inputs.values()):
                vectors.update(meeting_vectors(net))
            memo[net] = word
            stack.pop()
        return memo[root]

    def function_of(net):
        driver = netlist.driver.get(net)
        cell, pins = netlist.cells[driver[0]]
        return functions[(KIT_CELL.sub("", cell), driver[1])], pins

    def meeting_vectors(root):
        support = set()
        order = []
        stack = [root]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = netlist.driver.get(net)
            if net.startswith("const"):
                continue
            if driver is None or not netlist.combinational(driver[0]):
                support.add(net)
                if len(support) > EXACT_INPUTS:
                    return []
                continue
            order.append(net)
            stack.extend(other for pin, other in netlist.cells[driver[0]][1].items() if pin not in OUTPUT_PINS)
        inputs = sorted(support, key=label)
        count = len(inputs)
        full = (1 << (1 << count)) - 1
        tables = {net: variable_table(index, count) for index, net in enumerate(inputs)}

        def table(net):
            if net.startswith("const"):
                return full if net[5] == "1" else 0
            if net not in tables:
                code, pins = function_of(net)
                values = {pin: table(other) for pin, other in pins.items() if pin not in OUTPUT_PINS}
                tables[net] = eval(code, {}, values) & full
            return tables[net]

        result = table(root)
        if result in (0, full):
            return []
        ones = bin(memo_word(root)).count("1")
        minority = result if 2 * ones < WIDTH + EXTRA else full & ~result

        # the lowest and highest meeting input, and a few from spread starting points
        indices = {(minority & -minority).bit_length() - 1, minority.bit_length() - 1}
        for start in range(1, 16):
            above = minority >> (start * (1 << count) // 16)
            if above:
                indices.add((above & -above).bit_length() - 1 + start * (1 << count) // 16)
        return [tuple((label(net), (index >> position) & 1) for position, net in enumerate(inputs))
                for index in sorted(indices)]

    def memo_word(net):
        driver = netlist.driver[net]
        cell, pins = netlist.cells[driver[0]]
        values = {pin: memo[other] for pin, other in pins.items() if pin not in OUTPUT_PINS}
        return eval(function_of(net)[0], {}, values) & MASK

    return visit, memo


def partition_index(netlist):
    index = {}
    for name, (cell, pins) in netlist.cells.items():
        if not KIT_CELL.search(cell):
            for pin, net in pins.items():
                index.setdefault(net, []).append((name, pin))
    for net in index:
        index[net].sort()
    return index


def registers(netlist):
    return [name for name in netlist.cells if not netlist.combinational(name)]


def match_registers(base, revision, functions):
    """Identity of every register and partition in both netlists."""
    named = set(registers(base)) & set(registers(revision))
    named = {name for name in named if base.cells[name][0] == revision.cells[name][0]}
    idents = []
    for netlist in (base, revision):
        ident = {}
        for name in registers(netlist):
            ident[name] = "name " + name if name in named else "anon " + netlist.cells[name][0]
        idents.append(ident)

    classes = None
    for _ in range(12):
        updates = []
        for netlist, ident in zip((base, revision), idents):
            visit, _ = net_values(netlist, functions, ident)
            update = {}
            for name, value in ident.items():
                if value.startswith("anon"):
                    cell, pins = netlist.cells[name]
                    inputs = sorted((pin, visit(net)) for pin, net in pins.items()
                                    if not (KIT_CELL.search(cell) and pin in OUTPUT_PINS))
                    update[name] = "anon " + hashlib.sha1(repr((cell, inputs)).encode()).hexdigest()
            updates.append(update)
        for ident, update in zip(idents, updates):
            ident.update(update)
        count = tuple(len(set(v for v in ident.values() if v.startswith("anon"))) for ident in idents)
        if count == classes:
            break
        classes = count
    return idents


def sinks(netlist, ident, visit):
    """Pins that close a cone: inputs of registers, clock gates and partitions, and output ports."""
    found = {}
    for name in registers(netlist):
        cell, pins = netlist.cells[name]
        for pin, net in pins.items():
            if KIT_CELL.search(cell) and pin in OUTPUT_PINS:
                continue
            found.setdefault(("pin", ident[name], pin), []).append((visit(net), name, net))
    for bit in netlist.outputs:
        net = netlist.find(bit)
        found[("port", bit)] = [(visit(net), bit, net)]
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("base", help="netlist that the routed database was built from")
    parser.add_argument("revision", help="netlist of the changed RTL, same synthesis settings")
    parser.add_argument("out", help="patch as Tcl lists, one a line")
    parser.add_argument("--top", required=True, help="module of the level")
    parser.add_argument("--liberty", required=True, help="folder of the kit's Liberty files")
    parser.add_argument("--scope", action="append", required=True, help="register names of a changed unit (* wildcards), repeated for each")
    arguments = parser.parse_args()

    functions = read_functions(arguments.liberty)
    base, revision = [Netlist(path, arguments.top) for path in (arguments.base, arguments.revision)]
    for netlist in (base, revision):
        netlist.connect()
        netlist.partitions = partition_index(netlist)
    # vectors that meet the compares, in rounds
    for round_index in range(3):
        vectors = set()
        for netlist in (base, revision):
            ident = {name: "name " + name for name in registers(netlist)}
            visit, _ = net_values(netlist, functions, ident, vectors)
            for net in list(netlist.driver):
                visit(net)
        vectors = sorted(vectors)[:4096]
        print(f"round {round_index + 1}: {len(vectors)} vectors for compares")
        if not vectors:
            break
        add_vectors(vectors)

    base_ident, revision_ident = match_registers(base, revision, functions)
    base_visit, _ = net_values(base, functions, base_ident)
    revision_visit, _ = net_values(revision, functions, revision_ident)

    # registers of the base by identity, for their names in the database
    base_names = {}
    for name, value in base_ident.items():
        base_names.setdefault(value, []).append(name)
    def in_scope(name):
        return any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.scope)

    added_registers = sorted(name for name, value in revision_ident.items() if value not in base_names)
    revision_idents = set(revision_ident.values())
    removed = sorted(name for name, value in base_ident.items() if value not in revision_idents)
    outside = [name for name in added_registers + removed if not in_scope(name)]
    added_registers = [name for name in added_registers if in_scope(name)]
    removed = [name for name in removed if in_scope(name)]

    def database_name(name):
        value = revision_ident[name]
        if value not in base_names:
            return name
        # Registers of one identity have equal inputs, so any of them serves as a cone input.
        if name in base_names[value]:
            return name
        return sorted(base_names[value])[0]

    # changed pins
    base_sinks = sinks(base, base_ident, base_visit)
    changed = []
    for sink, entries in sorted(revision_sinks_items(revision, revision_ident, revision_visit)):
        if sink[0] == "pin" and sink[1] not in base_names:
            continue
        before = set(entry[0] for entry in base_sinks.get(sink, []))
        if before != set(entry[0] for entry in entries):
            if sink[0] == "pin" and not any(in_scope(entry[1]) for entry in entries):
                outside.append(entries[0][1])
                continue
            for _, name, net in entries:
                if sink[0] == "pin":
                    changed.append((("pin", database_name(name), sink[2]), net))
                else:
                    changed.append((sink, net))

    # base nets by structure, for reuse
    for net in list(base.driver):
        base_visit(net)
    # cones behind the changed pins and the new registers' inputs
    roots = [net for _, net in changed]
    for name in added_registers:
        cell, pins = revision.cells[name]
        roots.extend(net for pin, net in pins.items() if pin not in OUTPUT_PINS)
    gates = {}
    leaves = {}
    stack = list(roots)
    while stack:
        net = stack.pop()
        if net in gates or net in leaves:
            continue
        driver = revision.driver.get(net)
        if net.startswith("const"):
            leaves[net] = ["const", net[5]]
        elif net in revision.inputs:
            leaves[net] = ["port", net]
        elif driver is not None and not revision.combinational(driver[0]):
            leaves[net] = ["reg", database_name(driver[0]), driver[1]]
        elif driver is None:
            if net in revision.partitions:
                leaves[net] = ["partition"] + list(revision.partitions[net][0])
            else:
                leaves[net] = ["undriven", net]
        else:
            cell, pins = revision.cells[driver[0]]
            inputs = [[pin, other] for pin, other in sorted(pins.items()) if pin not in OUTPUT_PINS]
            gates[net] = [cell, driver[1], inputs]
            stack.extend(other for _, other in inputs)

    with open(arguments.out, "w") as out:
        for sink, net in changed:
            if sink[0] == "pin":
                out.write(_tcl(["sink_pin", sink[1], sink[2], net]) + "\n")
            else:
                out.write(_tcl(["sink_port", sink[1], net]) + "\n")
        for name in added_registers:
            cell, pins = revision.cells[name]
            out.write(_tcl(["register", name, cell, [[pin, net] for pin, net in sorted(pins.items())]]) + "\n")
        for name in removed:
            out.write(_tcl(["removed", name, base.cells[name][0]]) + "\n")
        for net, leaf in sorted(leaves.items()):
            out.write(_tcl(["leaf", net] + leaf) + "\n")
        for net, gate in sorted(gates.items()):
            out.write(_tcl(["gate", net] + gate) + "\n")

    renamed = sum(1 for name, value in revision_ident.items() if value.startswith("anon") and value in base_names)
    print(f"registers matched by structure: {renamed}, outside the changed units and not compared: "
          f"{len(set(outside))} registers, changed pins: {len(changed)}, "
          f"new registers: {len(added_registers)}, removed registers: {len(removed)}, "
          f"cone gates: {len(gates)}")
    for sink, net in changed:
        print("  changed", " ".join(sink[1:]))
    for name in added_registers:
        print("  new register", name, revision.cells[name][0])
    for name in removed:
        print("  removed register", name)
    return 0


def revision_sinks_items(netlist, ident, visit):
    return sinks(netlist, ident, visit).items()


def _tcl(item):
    if isinstance(item, list):
        return " ".join("{" + _tcl(part) + "}" if isinstance(part, list) else _word(part) for part in item)
    return _word(item)


def _word(text):
    text = str(text)
    if text == "" or re.search(r"[\s{}\[\]$\\\"]", text):
        return "{" + text + "}"
    return text


if __name__ == "__main__":
    sys.exit(main())
