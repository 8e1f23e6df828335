# Metal-only ECO, third step: copies the wires of the routed nets from the scratch session's
# DEF into the connected database, where every other net kept its wires, and writes
# 6_final.odb. The DEF's paths become wire paths as read_def makes them.
import os
import re
import sys

import odb

results = os.environ["RESULTS_DIR"]
db = odb.dbDatabase.create()
odb.read_db(db, f"{results}/6_eco_connected.odb")
block = db.getChip().getBlock()
tech = db.getTech()
routed = set(open(f"{results}/eco_metal_nets.txt").read().split())


# the routed nets' statements in the NETS section
statements = {}
inside = False
current = None
for line in open(f"{results}/6_eco_routed_scratch.def"):
    if line.startswith("NETS "):
        inside = True
        continue
    if line.startswith("END NETS"):
        break
    if not inside:
        continue
    if line.lstrip().startswith("- "):
        name = line.split()[1]
        current = name if name in routed else None
        if current is not None:
            statements[current] = []
    if current is not None:
        statements[current].append(line)
        if line.rstrip().endswith(";"):
            current = None
missing = sorted(routed - set(statements))
if missing:
    sys.exit(f"eco_metal_splice: nets not in the routed DEF: {missing[:5]}")

token_pattern = re.compile(r"\(|\)|[^\s()]+")
copied = 0
for name in sorted(routed):
    text = "".join(statements[name])
    net = block.findNet(name)
    if net is None:
        sys.exit(f"eco_metal_splice: no net {name} in the connected database")
    if net.getWire() is not None:
        sys.exit(f"eco_metal_splice: {name} has wires in the connected database")
    match = re.search(r"\+ ROUTED (.*?)(?=\n\s*\+ [A-Z]|\s*;\s*$)", text, re.S)
    if match is None:
        if len([iterm for iterm in net.getITerms() if iterm.getSigType() == "SIGNAL"]) > 1:
            sys.exit(f"eco_metal_splice: {name} has pins but no routing in the routed DEF")
        continue
    tokens = token_pattern.findall(match.group(1))
    wire = odb.dbWire.create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    index = 0
    last = None
    new_path = True
    while index < len(tokens):
        token = tokens[index]
        if new_path:
            layer = tech.findLayer(token)
            if layer is None:
                sys.exit(f"eco_metal_splice: {name}: no layer {token}")
            encoder.newPath(layer, "ROUTED")
            new_path = False
            index += 1
            continue
        if token == "NEW":
            new_path = True
            index += 1
        elif token == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            if len(values) == 3:
                encoder.addPoint(x, y, int(values[2]))
            elif len(values) == 2:
                encoder.addPoint(x, y)
            else:
                sys.exit(f"eco_metal_splice: {name}: point not understood: {values}")
            last = (x, y)
            index = end + 1
        elif token == "RECT":
            values = [int(value) for value in tokens[index + 2:index + 6]]
            if tokens[index + 1] != "(" or tokens[index + 6] != ")":
                sys.exit(f"eco_metal_splice: {name}: RECT not understood")
            encoder.addRect(*values)
            index += 7
        elif tech.findVia(token) is not None:
            encoder.addTechVia(tech.findVia(token))
            index += 1
        elif block.findVia(token) is not None:
            encoder.addVia(block.findVia(token))
            index += 1
        else:
            sys.exit(f"eco_metal_splice: {name}: token not understood: {token}")
    encoder.end()
    copied += 1
print(f"eco_metal_splice: wires of {copied} nets copied into the connected database")
odb.write_db(db, f"{results}/6_final.odb")
