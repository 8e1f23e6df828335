#!/usr/bin/env python3
"""Derive the REVISION change of release 2.1 as gates over the nets of release 2.0's netlist.

usage: eco_revision.py RELEASED.v PATCHED.v OUT.txt LIBERTY...

Both netlists are simulated on the same biased stimulus, with flip-flop outputs and ports as
inputs. The registers whose next state differs are the targets. The term revision_read is
built from nets of the released netlist that decode parts of the ring word, and a cut is
searched for where revision_read can be gated into the released logic. The result is checked
by simulation here and proved by flow/eco_prove.py once it is mapped onto spare cells.
"""
import gzip
import random
import re
import sys

WIDTH = 8192
MASK = (1 << WIDTH) - 1
SEQUENTIAL = ("DFF", "SDF", "ICG", "DLL", "DHL", "fakeregfile")

# revision_read: not done, hop 0, address 0x04, read. Each literal is a cube of ring_in_data
# bits and is taken in the polarity that is high when the word is not a REVISION read.
LITERALS = [
    ("done_hop_low", {31: 0, 29: 0, 25: 0, 24: 0}),
    ("hop_high", {28: 0, 27: 0, 26: 0}),
    ("address_high", {23: 0, 22: 0, 21: 0, 19: 0}),
    ("address_4", {20: 0}),
    ("address_0", {16: 0}),
    ("address_1", {17: 0}),
    ("address_2", {18: 1}),
    ("write", {30: 0}),
]

# revision_read = !(any literal), as NOR2 pairs, NAND2 pairs and an OR2 for its complement
NETWORK = [
    ("NOR2", "pair_0", "done_hop_low", "hop_high"),
    ("NOR2", "pair_1", "address_high", "address_4"),
    ("NOR2", "pair_2", "address_0", "address_1"),
    ("NOR2", "pair_3", "address_2", "write"),
    ("NAND2", "half_0", "pair_0", "pair_1"),
    ("NAND2", "half_1", "pair_2", "pair_3"),
    ("OR2", "revision_read_n", "half_0", "half_1"),
    ("INV", "revision_read", "revision_read_n"),
]


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = (gzip.open(path, "rt") if path.endswith(".gz") else open(path)).read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            body = group_body(text, match.end())
            pins = {}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_body = group_body(body, pin.end())
                direction = re.search(r"direction\s*:\s*\"?(\w+)\"?", pin_body)
                function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else None,
                                      function.group(1) if function else None)
            cells[match.group(1)] = pins
    return cells


def group_body(text, start):
    depth = 1
    index = start
    while depth:
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
        index += 1
    return text[start:index]


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    cells = {}
    for statement in text[text.index(";") + 1:].split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("input", "output", "wire", "endmodule", "inout")):
            continue
        if statement.startswith("assign"):
            sys.exit(f"eco_revision: {path} has assign statements, which this script does not trace")
        match = re.match(r"(\w+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            sys.exit(f"eco_revision: statement not understood in {path}: {statement[:120]}")
        kind, name, body = match.groups()
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^\s\)]+)?\s*\)", body):
            if pin.group(2) is not None:
                pins[pin.group(1)] = pin.group(2).strip().lstrip("\\")
        cells[name.strip().lstrip("\\")] = (kind, pins)
    return cells


class Netlist:
    def __init__(self, path, library):
        self.cells = read_netlist(path)
        self.driver = {}
        self.loads = {}
        self.sources = {}
        functions = {}
        for name, (kind, pins) in self.cells.items():
            if kind not in library:
                sys.exit(f"eco_revision: no Liberty cell {kind} for {name}")
            cell = library[kind]
            sequential = kind.startswith(SEQUENTIAL)
            for pin, net in pins.items():
                direction, function = cell.get(pin, (None, None))
                if direction == "output":
                    self.driver[net] = (name, pin)
                    if sequential:
                        self.sources[net] = f"{name}/{pin}"
                    else:
                        expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
                        functions[(name, pin)] = compile(expression.strip(), function, "eval")
                elif direction == "input":
                    self.loads.setdefault(net, []).append((name, pin))
                else:
                    sys.exit(f"eco_revision: pin {kind}/{pin} has no direction")
        for net in self.loads:
            if net not in self.driver and not net.startswith("1'b"):
                self.sources[net] = net
        self.functions = functions
        self.library = library
        self.order = self.sort()

    def inputs(self, name):
        kind, pins = self.cells[name]
        return {pin: net for pin, net in pins.items() if self.library[kind][pin][0] == "input"}

    def outputs(self, name):
        kind, pins = self.cells[name]
        return {pin: net for pin, net in pins.items() if self.library[kind][pin][0] == "output"}

    def sort(self):
        order = []
        state = {}
        for start in sorted({name for name, pin in self.functions}):
            stack = [(start, False)]
            while stack:
                name, done = stack.pop()
                if done:
                    state[name] = 2
                    order.append(name)
                    continue
                if state.get(name) == 2:
                    continue
                if state.get(name) == 1:
                    sys.exit(f"eco_revision: combinational loop through {name}")
                state[name] = 1
                stack.append((name, True))
                for net in self.inputs(name).values():
                    if net in self.driver and net not in self.sources and state.get(self.driver[net][0]) != 2:
                        stack.append((self.driver[net][0], False))
        return order

    def evaluate(self, values, order=None):
        values = dict(values)
        values["1'b0"] = 0
        values["1'b1"] = MASK
        for name in order if order is not None else self.order:
            environment = {pin: values[net] for pin, net in self.inputs(name).items()}
            for pin, net in self.outputs(name).items():
                values[net] = eval(self.functions[(name, pin)], {}, environment) & MASK
        return values

    def fanout(self, net):
        reached = set()
        todo = [net]
        while todo:
            for name, pin in self.loads.get(todo.pop(), []):
                if name in reached or self.cells[name][0].startswith(SEQUENTIAL):
                    continue
                reached.add(name)
                todo.extend(self.outputs(name).values())
        return [name for name in self.order if name in reached]

    def fanin(self, nets):
        reached = set()
        todo = list(nets)
        while todo:
            net = todo.pop()
            if net in reached:
                continue
            reached.add(net)
            if net in self.driver and net not in self.sources:
                todo.extend(self.inputs(self.driver[net][0]).values())
        return reached

    def registers(self):
        return {name: pins["D"] for name, (kind, pins) in self.cells.items() if kind.startswith(("DFF", "SDF"))}

    def sinks(self):
        nets = set()
        for name, (kind, pins) in self.cells.items():
            if kind.startswith(SEQUENTIAL):
                nets.update(self.inputs(name).values())
        return nets | {net for net in self.driver if net not in self.loads}


def stimulus(keys, seed):
    generator = random.Random(seed)
    words = []
    addresses = [0, 1, 2, 3, 4, 5, 6, 7, 0x0c, 0x10, 0x14, 0x24, 0x44, 0x84]
    for _ in range(WIDTH):
        done = generator.random() < 0.25
        write = generator.random() < 0.3
        draw = generator.random()
        hop = 0 if draw < 0.6 else generator.choice([1, 2, 4, 8, 16, 32, generator.randint(0, 63)])
        address = 4 if generator.random() < 0.3 else generator.choice(addresses + [generator.randint(0, 255)])
        data = generator.getrandbits(16)
        words.append((done << 31) | (write << 30) | (hop << 24) | (address << 16) | data)
    values = {key: generator.getrandbits(WIDTH) for key in sorted(keys)}
    for bit in range(32):
        values[f"ring_in_data[{bit}]"] = sum(((word >> bit) & 1) << index for index, word in enumerate(words))
    return values


def literal(values, net):
    return ~values[net[1:]] & MASK if net.startswith("~") else values[net]


def count(value):
    return bin(value).count("1")


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    released_path, patched_path, out_path = sys.argv[1:4]
    library = read_liberty(sys.argv[4:])
    released = Netlist(released_path, library)
    patched = Netlist(patched_path, library)

    # targets
    keys = set(released.sources.values()) | set(patched.sources.values())
    stimuli = stimulus(keys, 1)
    old = released.evaluate({net: stimuli.get(key, 0) for net, key in released.sources.items()})
    new = patched.evaluate({net: stimuli.get(key, 0) for net, key in patched.sources.items()})
    old_registers = released.registers()
    new_registers = patched.registers()
    targets = {}
    for register, net in sorted(new_registers.items()):
        if register not in old_registers:
            sys.exit(f"eco_revision: register {register} of the patched netlist is not in the released one")
        if old[old_registers[register]] != new[net]:
            targets[old_registers[register]] = (register, new[net])
    print(f"eco_revision: {len(targets)} registers change their next state")
    if not targets:
        sys.exit("eco_revision: the patched netlist changes no register")

    # revision_read from the ring word, and the literal nets
    def bit(index):
        return old[f"ring_in_data[{index}]"]

    revision_read = MASK
    for name, cube in LITERALS:
        for index, level in cube.items():
            revision_read &= bit(index) if level else ~bit(index) & MASK
    print(f"eco_revision: revision_read is high in {count(revision_read)} of {WIDTH} stimuli")
    literal_nets = {}
    for name, cube in LITERALS:
        violated = 0
        for index, level in cube.items():
            violated |= ~bit(index) & MASK if level else bit(index)
        nets = sorted(net for net, value in old.items() if value == violated and not net.startswith("ring_in"))
        inverted = sorted(net for net, value in old.items() if value == ~violated & MASK and not net.startswith("ring_in"))
        if not nets and not inverted:
            sys.exit(f"eco_revision: no net of the released netlist gives {name}")
        literal_nets[name] = nets + ["~" + net for net in inverted]
    values = {}
    for kind, output, *inputs in NETWORK:
        operands = [values[name] if name in values else literal(old, literal_nets[name][0]) for name in inputs]
        values[output] = {"NOR2": lambda a, b: ~(a | b), "NAND2": lambda a, b: ~(a & b),
                          "OR2": lambda a, b: a | b, "INV": lambda a: ~a}[kind](*operands) & MASK
    if values["revision_read"] != revision_read:
        sys.exit("eco_revision: the network does not give revision_read")

    # a net that revision_read can gate low, fixing every target but those an OR mends
    def substitute(net, value):
        changed = dict(old)
        changed[net] = value
        return released.evaluate(changed, released.fanout(net))

    sinks = released.sinks()
    best = None
    for net in sorted(released.fanin(targets)):
        if net.startswith(("1'b", "ring_in")) or net not in released.loads:
            continue
        gated = old[net] & ~revision_read & MASK
        if gated == old[net]:
            continue
        result = substitute(net, gated)
        wrong = [sink for sink in sinks if sink in result and result[sink] != (targets[sink][1] if sink in targets else old[sink])]
        if any(sink not in targets for sink in wrong):
            continue
        mendable = all((result[sink] | revision_read) == targets[sink][1] for sink in wrong)
        if mendable and (best is None or (len(wrong), len(released.loads[net]), net) < best[:3]):
            best = (len(wrong), len(released.loads[net]), net, wrong, result)
    if best is None:
        sys.exit("eco_revision: no single net gates revision_read into the released logic")
    wrong, cut, ors = best[0], best[2], sorted(best[3])
    print(f"eco_revision: gating {cut} low on revision_read mends {len(targets) - wrong} registers, an OR on D mends {wrong}")

    # the whole change by simulation, on a second stimulus
    stimuli = stimulus(keys, 2)
    old = released.evaluate({net: stimuli.get(key, 0) for net, key in released.sources.items()})
    new = patched.evaluate({net: stimuli.get(key, 0) for net, key in patched.sources.items()})
    values = {}
    for kind, output, *inputs in NETWORK:
        operands = [values[name] if name in values else literal(old, literal_nets[name][0]) for name in inputs]
        values[output] = {"NOR2": lambda a, b: ~(a | b), "NAND2": lambda a, b: ~(a & b),
                          "OR2": lambda a, b: a | b, "INV": lambda a: ~a}[kind](*operands) & MASK
    result = dict(old)
    result[cut] = old[cut] & values["revision_read_n"]
    result = released.evaluate(result, released.fanout(cut))
    for net in ors:
        result[net] |= values["revision_read"]
    for register, net in new_registers.items():
        if result[old_registers[register]] != new[net]:
            sys.exit(f"eco_revision: {register} differs on the second stimulus")
    print("eco_revision: every register's next state equals the patched netlist's on the second stimulus")

    with open(out_path, "w") as out:
        out.write(f"# written by flow/eco_revision.py from {released_path.split('/')[-1]} and the patched netlist\n")
        for net, (register, value) in sorted(targets.items(), key=lambda item: item[1][0]):
            out.write(f"target {register} {net}\n")
        for name, nets in literal_nets.items():
            out.write(f"literal {name} {' '.join(nets)}\n")
        for kind, output, *inputs in NETWORK:
            out.write(f"gate {kind} {output} {' '.join(inputs)}\n")
        out.write(f"cut {cut} revision_read_n {' '.join(f'{name}/{pin}' for name, pin in released.loads[cut])}\n")
        for net in ors:
            out.write(f"or {net} revision_read {' '.join(f'{name}/{pin}' for name, pin in released.loads[net])}\n")


if __name__ == "__main__":
    main()
