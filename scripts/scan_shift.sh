#!/bin/bash
# Shift simulation of the stitched netlist: scan_en high, both clocks at 10 ns in phase, a
# random pattern through every chain, checked at each scan_out and at every flop.
# Usage: scan_shift.sh [--bad] [NETLIST [CHAINS]]. With --bad the chain description gets a
# wrong order (tests/cases/bad_scan_order.awk), and the run must then fail.
set -euo pipefail
cd "$(dirname "$0")/.."

results=build/flow/results/asap7/are_slice/base
out=build/scan_shift
libraries=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM

expect="SCAN SHIFT PASS"
suffix=""
if [ "${1:-}" = "--bad" ]; then
  expect="SCAN SHIFT FAIL"
  suffix="_bad"
  shift
fi
netlist=${1:-$results/6_final.v}
chains=${2:-$results/scan_chains.txt}

for tool in verilator yosys python3; do
  command -v "$tool" >/dev/null || { echo "scan_shift: $tool not found"; exit 1; }
done
for file in "$netlist" "$chains"; do
  [ -s "$file" ] || { echo "scan_shift: $file is missing"; exit 1; }
done
mkdir -p "$out"

if [ -n "$suffix" ]; then
  awk -f tests/cases/bad_scan_order.awk "$chains" > "$out/chains_bad.txt"
  chains=$out/chains_bad.txt
fi

# combinational cells from the typical Liberty files
if [ ! -s "$out/cells.v" ]; then
  commands=""
  for group in AO OA SIMPLE INVBUF; do
    for flavour in LVT RVT SLVT; do
      library=$(ls "$libraries"/asap7sc7p5t_${group}_${flavour}_TT_nldm_*.lib.gz | head -1)
      commands+="read_liberty -ignore_miss_func $library; "
    done
  done
  TMPDIR=/tmp yosys -q -p "${commands}write_verilog -noattr $out/cells.v.tmp"
  mv "$out/cells.v.tmp" "$out/cells.v"
fi

# stage list of the netlist, and tables from the chain description
python3 - "$netlist" "$chains" "$out" "$suffix" tb/cells/*.v tb/fakeregfile_128x64.v "$out/cells.v" <<'EOF'
import re
import sys

netlist, chains_file, out, suffix = sys.argv[1:5]
models = set()
for path in sys.argv[5:]:
    models.update(re.findall(r'^module\s+(\w+)', open(path).read(), re.M))

instance = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)$')
keywords = {'module', 'input', 'output', 'inout', 'wire', 'assign', 'reg'}
flops = []
physical = set()
missing = set()
for line in open(netlist):
    match = instance.match(line)
    if not match or match.group(1) in keywords:
        continue
    master, name, rest = match.groups()
    if re.match(r'SDF[HL]x\d', master):
        flops.append(name.lstrip('\\'))
    if master not in models:
        if rest.strip().startswith(')'):
            physical.add(master)
        else:
            missing.add(master)
if missing:
    sys.exit('scan_shift: no model for ' + ' '.join(sorted(missing)))
if not flops:
    sys.exit('scan_shift: no scan flip-flop in ' + netlist)

with open(out + '/physical.v', 'w') as stubs:
    for master in sorted(physical):
        stubs.write('module %s;\nendmodule\n' % master)
with open(out + '/scan_stages.svh', 'w') as stages:
    stages.write('localparam STAGES = %d;\nwire [STAGES-1:0] stage_qn;\n' % len(flops))
    for index, name in enumerate(flops):
        stages.write('assign stage_qn[%d] = dut.\\%s .QN;\n' % (index, name))

chains = {}
for number, line in enumerate(open(chains_file), 1):
    words = line.split()
    if not words:
        continue
    if words[0] == 'chain':
        fields = dict(zip(words[2::2], words[3::2]))
        chains[int(words[1])] = (int(fields['flops']), int(fields['parity']), [])
    elif len(words) == 5 and words[2] == 'flop':
        chains[int(words[0])][2].append((int(words[1]), words[4].replace('\\', '')))
    elif len(words) != 5 or words[2] != 'lockup':
        sys.exit('scan_shift: %s line %d is not understood' % (chains_file, number))
if sorted(chains) != list(range(12)):
    sys.exit('scan_shift: %s does not describe chains 0 to 11' % chains_file)

index = {name: position for position, name in enumerate(flops)}
table = [15 << 16] * len(flops)
for chain, (length, parity, stages) in chains.items():
    if [stage for stage, name in stages] != list(range(length)):
        sys.exit('scan_shift: chain %d does not list stages 0 to %d' % (chain, length - 1))
    for stage, name in stages:
        if name not in index:
            sys.exit('scan_shift: %s of chain %d is not in the netlist' % (name, chain))
        if table[index[name]] != 15 << 16:
            sys.exit('scan_shift: %s is listed twice' % name)
        table[index[name]] = chain << 16 | stage
with open(out + '/chains%s.hex' % suffix, 'w') as hexfile:
    for chain in range(12):
        hexfile.write('%05x\n' % (chains[chain][1] << 16 | chains[chain][0]))
with open(out + '/stages%s.hex' % suffix, 'w') as hexfile:
    hexfile.write(''.join('%05x\n' % entry for entry in table))

off = [name for name, entry in zip(flops, table) if entry == 15 << 16]
print('scan_shift: %d scan flip-flops, %d on no chain: %s' % (len(flops), len(off), ' '.join(off[:4])))
EOF

# model, built again only when an input changes
sources=("$netlist" tb/scan_shift_tb.sv tb/cells/*.v tb/fakeregfile_128x64.v "$out/cells.v" "$out/physical.v")
key=$(cat "$0" "${sources[@]}" "$out/scan_stages.svh" | sha256sum | cut -c1-16)
if [ "$(cat "$out/model/key" 2>/dev/null)" != "$key" ]; then
  rm -rf "$out/model"
  start=$SECONDS
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP --top-module scan_shift_tb \
    -I"$out" -Mdir "$out/model" -j 4 -CFLAGS -O1 "${sources[@]}" > "$out/build.log" 2>&1 \
    || { tail -20 "$out/build.log"; echo "scan_shift: verilator failed"; exit 1; }
  echo "$key" > "$out/model/key"
  echo "scan_shift: model built in $((SECONDS - start)) s"
fi

start=$SECONDS
"$out/model/Vscan_shift_tb" +chains="$out/chains$suffix.hex" +stages="$out/stages$suffix.hex" | tee "$out/run$suffix.log"
echo "scan_shift: simulated in $((SECONDS - start)) s"
grep -q "^$expect" "$out/run$suffix.log" || { echo "scan_shift: expected '$expect'"; exit 1; }
