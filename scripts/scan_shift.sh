#!/usr/bin/env bash
# Scan shift through every chain of a gate netlist: test_mode and scan_en high, 20 MHz (Icarus).
set -euo pipefail

netlist=${1:?usage: scan_shift.sh NETLIST OUTDIR}
out=${2:?usage: scan_shift.sh NETLIST OUTDIR}
cells=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
mkdir -p "$out"

fail() { echo "SCAN SHIFT FAIL: $*"; exit 1; }

# INPUTS
for tool in python3 iverilog vvp; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
for file in "$netlist" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$sram" tests/scan_shift_tb.sv; do
  [ -s "$file" ] || fail "$file is missing"
done

# CHAIN LENGTHS
# Each chain is traced from scan_in[i] through buffers, SCD and Q to scan_out[i] in the
# netlist itself, so the lengths do not come from the script that stitched it.
python3 - "$netlist" "$out" <<'EOF' || exit 1
import re
import sys
from collections import defaultdict

netlist, out = sys.argv[1], sys.argv[2]
text = re.sub(r'//.*', '', open(netlist).read())
text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
name = r'(?:\\\S+\s|[\w$\[\]:.]+)'

def net_name(token):
    return token.strip().lstrip('\\').strip()

cells = {}
loads = defaultdict(list)
for statement in text.split(';'):
    statement = statement.strip()
    match = re.match(r'assign\s+(' + name + r')\s*=\s*(' + name + r')\s*$', statement + ' ')
    if match:
        loads[net_name(match.group(2))].append(('assign', net_name(match.group(1))))
        continue
    match = re.match(r'(sky130_\w+)\s+(' + name + r')\s*\((.*)\)\s*$', statement, re.S)
    if not match:
        continue
    cell, instance, body = match.group(1), net_name(match.group(2)), match.group(3)
    pins = {pin: net_name(net) for pin, net in re.findall(r'\.(\w+)\(\s*(' + name + r')\s*\)', body + ' ')}
    cells[instance] = (cell, pins)
    for pin, net in pins.items():
        loads[net].append((instance, pin))

buffer = re.compile(r'__(buf|clkbuf|dlygate\w*|dlymetal\w*)_\d+$')

def reach(net):
    nets, pending = {net}, [net]
    while pending:
        current = pending.pop()
        for instance, pin in loads.get(current, []):
            if instance == 'assign':
                following = pin
            elif pin == 'A' and buffer.search(cells[instance][0]):
                following = cells[instance][1].get('X')
            else:
                continue
            if following and following not in nets:
                nets.add(following)
                pending.append(following)
    return nets

problems = []
lengths = []
owner = {}
match = re.search(r'input\s*\[(\d+):0\]\s*scan_in\s*[;,]', text)
if not match:
    print('SCAN SHIFT FAIL: the netlist declares no scan_in bus')
    sys.exit(1)
chains = int(match.group(1)) + 1
with open(f'{out}/chain_count', 'w') as count:
    count.write(f'{chains}\n')

for chain in range(chains):
    net = f'scan_in[{chain}]'
    length = 0
    while True:
        nets = reach(net)
        scan_inputs = [instance for n in nets for instance, pin in loads.get(n, [])
                       if pin == 'SCD' and instance != 'assign']
        outputs = sorted(n for n in nets if n.startswith('scan_out['))
        if outputs and not scan_inputs:
            if outputs != [f'scan_out[{chain}]']:
                problems.append(f'chain {chain} reaches {", ".join(outputs)}')
            break
        if len(scan_inputs) != 1 or outputs:
            problems.append(f'chain {chain} has {len(scan_inputs)} scan inputs and {len(outputs)} scan outputs '
                            f'after {length} flops (net {net})')
            break
        flop = scan_inputs[0]
        if flop in owner:
            problems.append(f'chain {chain} meets chain {owner[flop]} at {flop}')
            break
        owner[flop] = chain
        length += 1
        net = cells[flop][1].get('Q')
        if net is None:
            problems.append(f'chain {chain} stops at {flop}, which has no Q')
            break
    lengths.append(length)

scan_flops = sum(1 for cell, pins in cells.values() if 'SCD' in pins)
with open(f'{out}/chains.txt', 'w') as listing:
    for chain, length in enumerate(lengths):
        listing.write(f'{chain} {length}\n')
with open(f'{out}/chain_lengths.hex', 'w') as memory:
    for length in lengths:
        memory.write(f'{length:x}\n')
print(f'traced {len(owner)} of {scan_flops} scan flops on {chains} chains, {min(lengths)} to {max(lengths)} long')
if len(owner) != scan_flops:
    problems.append(f'{scan_flops - len(owner)} scan flops are on no chain')
for problem in problems:
    print(f'SCAN SHIFT FAIL: {problem}')
sys.exit(1 if problems else 0)
EOF

# SIMULATION
# The SRAM model's access messages index its memory in a way that Icarus can't
# elaborate, so the run-time copy has empty statements in their place.
sed 's/\$display(.*);/;/' "$sram" > "$out/sram_model.v"

iverilog -g2012 -o "$out/shift.vvp" -DFUNCTIONAL -DUNIT_DELAY=#1 -s scan_shift_tb -Pscan_shift_tb.CHAINS="$(cat "$out/chain_count")" \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$out/sram_model.v" "$netlist" tests/scan_shift_tb.sv \
  > "$out/compile.log" 2>&1 || { tail -20 "$out/compile.log"; fail "the netlist does not compile"; }

status=0
timeout 1200 vvp -n "$out/shift.vvp" +lengths="$out/chain_lengths.hex" > "$out/run.log" 2>&1 || status=$?
grep -E '^(chain|SCAN SHIFT)' "$out/run.log" || true
[ "$status" -eq 0 ] || fail "the simulation stopped with status $status"
grep -q "^SCAN SHIFT PASS" "$out/run.log"
