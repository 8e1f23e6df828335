#!/usr/bin/env python3
"""Prove a spare-cell mapping against the resynthesized patched RTL.

usage: eco_prove.py RELEASED.v PATCHED.v MAPPING.txt MAPPED.v LIBERTY...

The mapping's pin and move lines are applied to the released final netlist, which is written
to MAPPED.v. Every flip-flop and clock-gate input in the fan-out of a net that the mapping
creates is then proved, over the flip-flop outputs and ports of both cones, to take the
patched netlist's next state. Yosys's SAT solver proves the cones; an undecided proof fails.
Every other register is compared by simulation on flow/eco_revision.py's stimulus, so that a
change the mapping misses fails too.
"""
import os
import re
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_revision import Netlist, read_liberty, stimulus, SEQUENTIAL  # noqa: E402


def unescape(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def read_mapping(path):
    pins = {}
    moves = {}
    nets = {}
    spares = set()
    for line in open(path):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        kind = fields[0]
        if kind == "spare" and len(fields) == 4:
            spares.add(fields[1])
        elif kind == "pin" and len(fields) == 3:
            pins[unescape(fields[1])] = unescape(fields[2])
        elif kind == "move" and len(fields) == 4:
            moves[unescape(fields[1])] = (unescape(fields[2]), unescape(fields[3]))
        elif kind == "net" and len(fields) == 6:
            nets[unescape(fields[1])] = fields[2]
        else:
            sys.exit(f"eco_prove: mapping line not understood: {line.strip()}")
    return spares, pins, moves, nets


CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(?:\\\S+\s|[^\s\)]+)?\s*\)")


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else "\\" + name + " "


def write_mapped(released_path, mapped_path, pins, moves, new_nets):
    text = open(released_path).read()
    applied = set()

    def rewrite(match):
        kind, name, body = match.group(1), match.group(2), match.group(3)
        instance = name.strip().lstrip("\\")

        def connection(pin_match):
            pin = pin_match.group(1)
            key = f"{instance}/{pin}"
            if key in pins:
                applied.add(key)
                return f".{pin}({verilog_name(pins[key])})"
            if key in moves:
                applied.add(key)
                return f".{pin}({verilog_name(moves[key][1])})"
            return pin_match.group(0)

        body = re.sub(CONNECTION, connection, body)
        for key, net in pins.items():
            if key.startswith(instance + "/") and key not in applied:
                applied.add(key)
                body += f",\n    .{key.split('/')[-1]}({verilog_name(net)})"
        return f"{kind} {name} ({body});"

    body_start = text.index(";") + 1
    head, body = text[:body_start], text[body_start:]
    body = re.sub(r"(\w+)\s+(\\\S+\s|[A-Za-z_][\w$\[\]\.]*)\s*\((.*?)\);", rewrite, body, flags=re.S)
    missing = (set(pins) | set(moves)) - applied
    if missing:
        sys.exit(f"eco_prove: pins of the mapping not found in the netlist: {sorted(missing)[:5]}")
    declarations = "".join(f" wire {verilog_name(net)};\n" for net in sorted(new_nets))
    open(mapped_path, "w").write(head + "\n" + declarations + body)


def cone(netlist, net):
    gates = []
    inputs = {}
    seen = set()
    todo = [net]
    while todo:
        net = todo.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in ("1'b0", "1'b1"):
            continue
        if net in netlist.sources or net not in netlist.driver:
            inputs[net] = netlist.sources.get(net, net)
            continue
        name = netlist.driver[net][0]
        gates.append(name)
        todo.extend(netlist.inputs(name).values())
    return gates, inputs


def module(name, netlist, outputs, ports):
    gates = []
    inputs = {}
    for net in outputs:
        cone_gates, cone_inputs = cone(netlist, net)
        gates.extend(gate for gate in cone_gates if gate not in gates)
        inputs.update(cone_inputs)
    locals_ = {}

    def local(net):
        if net in inputs:
            return ports[inputs[net]]
        if net in ("1'b0", "1'b1"):
            return net
        return locals_.setdefault(net, f"n{len(locals_)}")

    body = []
    for index, gate in enumerate(gates):
        kind, pins = netlist.cells[gate]
        connections = ", ".join(f".{pin}({local(net)})" for pin, net in sorted(pins.items())
                                if netlist.library[kind][pin][0] in ("input", "output"))
        body.append(f"  {kind} g{index} ({connections});")
    results = [local(net) for net in outputs]
    declarations = [f"  wire {net};" for net in locals_.values()]
    port_list = ", ".join(f"input {port}" for port in ports.values())
    return "\n".join([f"module {name} ({port_list}, output [{len(outputs) - 1}:0] d);"] + declarations + body +
                     [f"  assign d = {{{', '.join(reversed(results))}}};", "endmodule", ""]), inputs


def main():
    if len(sys.argv) < 6:
        sys.exit(__doc__)
    released_path, patched_path, mapping_path, mapped_path = sys.argv[1:5]
    libraries = sys.argv[5:]
    library = read_liberty(libraries)
    spares, pins, moves, nets = read_mapping(mapping_path)
    new_nets = [net for net, kind in nets.items() if kind == "new"]
    write_mapped(released_path, mapped_path, pins, moves, new_nets)
    mapped = Netlist(mapped_path, library)
    patched = Netlist(patched_path, library)

    # registers reached from the new nets
    reached = set()
    for net in new_nets:
        if net not in mapped.loads:
            sys.exit(f"eco_prove: new net {net} drives nothing")
        for gate in mapped.fanout(net):
            reached.update(mapped.outputs(gate).values())
        reached.add(net)
    registers = mapped.registers()
    patched_registers = patched.registers()
    sinks = {}
    for name, (kind, pins_) in mapped.cells.items():
        if kind.startswith(SEQUENTIAL):
            for pin, net in mapped.inputs(name).items():
                if net in reached:
                    if name not in patched.cells or pin not in patched.cells[name][1]:
                        sys.exit(f"eco_prove: the change reaches {name}/{pin}, which the patched netlist lacks")
                    sinks[f"{name}/{pin}"] = (net, patched.cells[name][1][pin])
    for net in reached:
        if net not in mapped.loads and net in mapped.driver:
            sys.exit(f"eco_prove: the change reaches the output {net}")
    names = sorted(sinks)
    print(f"eco_prove: {len(spares)} spares, {len(pins)} spare pins, {len(moves)} moved pins; "
          f"the new nets reach {len(names)} flip-flop and clock-gate inputs")

    # every register by simulation
    keys = set(mapped.sources.values()) | set(patched.sources.values())
    stimuli = stimulus(keys, 3)
    old = mapped.evaluate({net: stimuli.get(key, 0) for net, key in mapped.sources.items()})
    new = patched.evaluate({net: stimuli.get(key, 0) for net, key in patched.sources.items()})
    differing = [name for name, net in patched_registers.items() if old[registers[name]] != new[net]]
    if differing:
        sys.exit(f"eco_prove: {len(differing)} registers differ in simulation, first {differing[:3]}")
    print(f"eco_prove: all {len(patched_registers)} registers of the patched netlist agree in simulation")

    # one miter over every reached register
    sources = set()
    for name in names:
        sources.update(cone(mapped, sinks[name][0])[1].values())
        sources.update(cone(patched, sinks[name][1])[1].values())
    ports = {source: f"i{index}" for index, source in enumerate(sorted(sources))}
    mapped_module, _ = module("mapped_cones", mapped, [sinks[name][0] for name in names], ports)
    patched_module, _ = module("patched_cones", patched, [sinks[name][1] for name in names], ports)
    with tempfile.TemporaryDirectory() as folder:
        source = os.path.join(folder, "cones.v")
        open(source, "w").write(mapped_module + patched_module)
        script = [f"read_liberty -ignore_miss_func {library_path}" for library_path in libraries
                  if "_SEQ_" not in library_path and "fakeregfile" not in library_path]
        script += [f"read_verilog {source}", "hierarchy -check", "flatten",
                   "miter -equiv -flatten -make_assert mapped_cones patched_cones miter",
                   "sat -verify -prove-asserts -show-inputs miter"]
        result = subprocess.run(["yosys", "-p", "; ".join(script)], capture_output=True, text=True)
    if result.returncode == 0 and "SUCCESS!" in result.stdout:
        print(f"eco_prove: proved, {len(names)} inputs equal the patched netlist's "
              f"over {len(ports)} flip-flop outputs and ports")
        for name in names:
            print(f"eco_prove: proved {name}")
        return
    if "FAIL!" in result.stdout or "failed" in result.stdout + result.stderr:
        print(result.stdout[-3000:])
        sys.exit("eco_prove: the mapped netlist differs from the patched netlist")
    sys.exit(f"eco_prove: the proof did not finish:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")


if __name__ == "__main__":
    main()
