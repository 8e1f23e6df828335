#!/usr/bin/env python3
"""Find the gate that turns a register's fan-in in the released netlist into its fan-in in the
patched netlist, and prove it with Yosys.

usage: eco_patch.py RELEASED.v PATCHED.v REGISTER OUT.txt LIBERTY...

The fan-in of REGISTER's D pin is traced in both synthesized netlists back to flip-flops, macros
and ports. Since synthesis restructures the whole cone, its gates are not copied. A gate is
searched for that takes the released D net and one flip-flop output of the patched cone and gives
the patched function, and each candidate is proved equal to the patched cone over the cone's
inputs. The first one proved is written to OUT.txt for flow/eco_function.tcl, which finds the
same nets in the routed database by register and pin name.
"""
import os
import re
import subprocess
import sys
import tempfile

SEQUENTIAL = ("DFF", "SDF", "DLL", "DHL", "ICG", "fakeregfile")
OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "rdata_out"}

# one-gate candidates: kit cell, pins, and the function in Verilog
GATES = [
    ("AND2x2_ASAP7_75t_R", "{a} & {b}"),
    ("OR2x2_ASAP7_75t_R", "{a} | {b}"),
    ("NAND2x1_ASAP7_75t_R", "~({a} & {b})"),
    ("NOR2x1_ASAP7_75t_R", "~({a} | {b})"),
    ("XOR2x1_ASAP7_75t_R", "{a} ^ {b}"),
    ("XNOR2x1_ASAP7_75t_R", "~({a} ^ {b})"),
]


def read_netlist(path):
    text = open(path).read()
    if re.search(r"^\s*assign\s", text, re.M):
        sys.exit(f"eco_patch: {path} has assign statements, which this script does not trace")
    cells = {}
    for match in re.finditer(r"\n  (\w+)\s+(\\\S+|\w+)\s+\((.*?)\n  \);", text, re.S):
        kind, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\((.*?)\)", body)}
        cells[name.lstrip("\\").strip()] = (kind, pins)
    drivers = {}
    for name, (kind, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUTS or (kind.startswith("fakeregfile") and pin.startswith("rdata")):
                drivers[net] = (name, pin)
    return cells, drivers


def cone(cells, drivers, register):
    if register not in cells:
        sys.exit(f"eco_patch: no register {register}")
    kind, pins = cells[register]
    net = pins["D"]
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
            inputs[net] = net
            continue
        if net not in drivers:
            inputs[net] = "port:" + net
            continue
        name, pin = drivers[net]
        kind = cells[name][0]
        if kind.startswith(SEQUENTIAL):
            inputs[net] = f"{name}/{pin}"
            continue
        gates.append(name)
        for pin, source in cells[name][1].items():
            if pin not in OUTPUTS:
                todo.append(source)
    return pins["D"], gates, inputs


def module(name, cells, output, gates, inputs, ports):
    nets = {}

    def local(net):
        if net in inputs:
            return ports[inputs[net]]
        if net in ("1'b0", "1'b1"):
            return net
        return nets.setdefault(net, f"n{len(nets)}")

    body = []
    for index, gate in enumerate(gates):
        kind, pins = cells[gate]
        connections = ", ".join(f".{pin}({local(net)})" for pin, net in sorted(pins.items()))
        body.append(f"  {kind} g{index} ({connections});")
    result = local(output)
    wires = [f"  wire {net};" for net in nets.values()]
    inputs_list = ", ".join(f"input {port}" for port in ports.values())
    return "\n".join([f"module {name} ({inputs_list}, output d);"] + wires + body +
                     [f"  assign d = {result};", "endmodule", ""])


def proved(verilog, libraries, candidate):
    with tempfile.TemporaryDirectory() as folder:
        source = os.path.join(folder, "cones.v")
        open(source, "w").write(verilog)
        script = [f"read_liberty -ignore_miss_func {library}" for library in libraries]
        script += [f"read_verilog {source}", "hierarchy -check", "flatten",
                   f"miter -equiv -flatten -make_assert patched_cone {candidate} miter",
                   "sat -verify -prove-asserts -show-inputs miter"]
        result = subprocess.run(["yosys", "-p", "; ".join(script)], capture_output=True, text=True)
        if "SUCCESS!" in result.stdout and result.returncode == 0:
            return True
        if "FAIL!" in result.stdout or "Assertion failed" in result.stdout + result.stderr:
            return False
        sys.exit(f"eco_patch: the proof of {candidate} did not finish:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")


def main():
    if len(sys.argv) < 6:
        sys.exit(__doc__)
    released_path, patched_path, register, out_path = sys.argv[1:5]
    libraries = sys.argv[5:]
    released = read_netlist(released_path)
    patched = read_netlist(patched_path)
    released_d, released_gates, released_inputs = cone(*released, register)
    patched_d, patched_gates, patched_inputs = cone(*patched, register)
    print(f"eco_patch: {register} D cone has {len(released_gates)} gates over {len(released_inputs)} inputs"
          f" in the released netlist, {len(patched_gates)} over {len(patched_inputs)} in the patched one")

    # cone inputs by flip-flop and pin, common to both modules
    sources = sorted(set(released_inputs.values()) | set(patched_inputs.values()))
    ports = {source: f"i{index}" for index, source in enumerate(sources)}
    verilog = module("released_cone", released[0], released_d, released_gates, released_inputs, ports)
    verilog += module("patched_cone", patched[0], patched_d, patched_gates, patched_inputs, ports)
    port_list = ", ".join(f".{port}({port})" for port in ports.values())
    declarations = ", ".join(f"input {port}" for port in ports.values())
    verilog_unchanged = verilog + (f"module unchanged ({declarations}, output d);\n"
                                   f"  released_cone u_released ({port_list}, .d(d));\nendmodule\n")
    if proved(verilog_unchanged, libraries, "unchanged"):
        sys.exit(f"eco_patch: the fan-in of {register} is the same in both netlists")

    # new inputs first, then those the cones share
    new_sources = [s for s in sorted(set(patched_inputs.values())) if s not in set(released_inputs.values())]
    shared = [s for s in sorted(set(patched_inputs.values())) if s in set(released_inputs.values())]
    for source in new_sources + shared:
        if "/" not in source:
            continue
        for cell, function in GATES:
            expression = function.format(a="released", b=ports[source])
            candidate = (f"module candidate ({declarations}, output d);\n  wire released;\n"
                         f"  released_cone u_released ({port_list}, .d(released));\n"
                         f"  assign d = {expression};\nendmodule\n")
            if proved(verilog + candidate, libraries, "candidate"):
                with open(out_path, "w") as out:
                    out.write(f"# written by flow/eco_patch.py from {os.path.basename(patched_path)}\n")
                    out.write(f"gate {cell} {register}/D {source}\n")
                print(f"eco_patch: proved {cell} of {register}/D's released net and {source}")
                return
    sys.exit(f"eco_patch: no single gate of the released D net and one input gives the patched fan-in of {register}")


main()
