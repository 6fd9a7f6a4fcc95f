#!/bin/bash
# Scan shift simulation of the netlist
# Usage: scripts/scan_shift.sh [--icarus] [--break-chain N] [netlist]
set -euo pipefail

broken=()
simulator=verilator
netlist=${SCAN_NETLIST:-}
while [ $# -gt 0 ]; do
  case $1 in
    --break-chain) broken=(--break-chain "$2"); shift 2 ;;
    --icarus) simulator=icarus; shift ;;
    -*) echo "scan-shift: unknown option $1"; exit 2 ;;
    *) netlist=$1; shift ;;
  esac
done

# Resolve the paths given before moving to the repository
[ -n "$netlist" ] && netlist=$(realpath -m "$netlist")
out=$(realpath -m "${SCAN_SHIFT_BUILD:-$(dirname "$0")/../build/scan_shift}")
cd "$(dirname "$0")/.."
netlist=${netlist:-build/flow/final.v}
scan_tools=scripts/scan_shift
start=$SECONDS

fail() {
  echo "scan-shift: $1"
  echo "scan-shift: FAIL"
  exit 1
}

# Check the tools and the inputs
for tool in python3 yosys timeout $([ $simulator = verilator ] && echo verilator || echo iverilog vvp); do
  command -v $tool > /dev/null || fail "$tool is not on PATH"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
[ -s "$netlist" ] || fail "no netlist at $netlist"
chains=$(sed -n 's/^set scan_chains \([0-9]*\)$/\1/p' flow/scan.tcl)
[ -n "$chains" ] || fail "no chain count in flow/scan.tcl"
mkdir -p "$out"
rm -rf "$out/verilator" "$out/sim.vvp" "$out/sim.log" "$out/record.txt"
echo "scan-shift: netlist $netlist"

# List the cells that the netlist uses
python3 $scan_tools/chains.py cells "$netlist" "$out/cells.txt" "$out/physical.txt" || fail "cannot read the netlist"

# Write models of the logic cells from the slow-corner Liberty. The clock
# gates have no function there, so every flavour gets the hand-written model.
written=$(cat tests/models/*.v models/*.sv | sed -n 's/^ *module \([A-Za-z0-9_]*\).*/\1/p' | sort -u)
needed=$(comm -23 "$out/cells.txt" <(echo "$written") | grep -v '^ICG' || true)
gates=$(comm -23 "$out/cells.txt" <(echo "$written") | grep '^ICG' || true)
libraries=()
for vt in LVT RVT SLVT; do
  for group in AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz \
    SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib; do
    libraries+=("$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_$group")
  done
done
echo "scan-shift: writing models of $(echo $needed $gates | wc -w) cells"
if [ -n "$needed" ]; then
  yosys -q -l "$out/models.log" -p "read_liberty -ignore_miss_func ${libraries[*]}; select $(echo $needed); write_verilog -selected -noattr $out/cell_models.v" \
    > /dev/null 2>&1 || fail "yosys could not write the cell models (see $out/models.log)"
else
  : > "$out/cell_models.v"
fi
for cell in $gates; do
  sed "s/\bICGx2_ASAP7_75t_L\b/$cell/" tests/models/ICGx2_ASAP7_75t_L.v >> "$out/cell_models.v"
done

# Give physical-only cells an empty module
for cell in $(comm -23 "$out/physical.txt" <(echo "$written")); do
  echo "module $cell; endmodule" >> "$out/cell_models.v"
done

# Trace the chains and write the shift patterns
python3 $scan_tools/chains.py trace "$netlist" "$out" --chains $chains "${broken[@]}" \
  --models "$out/cell_models.v" tests/models/*.v models/*.sv || fail "cannot trace the chains"
cycles=$(cat "$out/cycles")
simulated=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["netlist"])' "$out/expected.json")

# Compile. Verilator is the default, because Icarus takes about five minutes
# to shift this netlist. Icarus keeps X, so use it when an unknown clock or
# scan enable is suspected.
echo "scan-shift: compiling $simulated in $simulator"
compiled=$SECONDS
sources=(tests/models/*.v models/*.sv "$out/cell_models.v" "$simulated" $scan_tools/scan_shift_tb.sv)
if [ "$simulator" = verilator ]; then
  # Build the C++ without optimization, and skip the DFG pass, which costs
  # more time than it saves on a flat gate netlist
  timeout 900 verilator --binary --timing -j "${NUM_CORES:-8}" -Wno-fatal -Wno-lint -Wno-style -fno-dfg \
    --x-assign fast --x-initial unique --top-module scan_shift_tb -GCHAINS=$chains -GCYCLES=$cycles \
    --Mdir "$out/verilator" -o scan_shift -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    "${sources[@]}" > "$out/compile.log" 2>&1 || { tail -20 "$out/compile.log"; fail "compile failed or timed out"; }
  # Start every flop at a random value
  run=("$out/verilator/scan_shift" +verilator+rand+reset+2 +verilator+seed+7)
else
  timeout 900 iverilog -g2012 -o "$out/sim.vvp" -s scan_shift_tb \
    -P scan_shift_tb.CHAINS=$chains -P scan_shift_tb.CYCLES=$cycles \
    "${sources[@]}" > "$out/compile.log" 2>&1 || { tail -20 "$out/compile.log"; fail "compile failed or timed out"; }
  run=(vvp -n "$out/sim.vvp")
fi
echo "scan-shift: compiled in $((SECONDS - compiled)) s"

# Shift every chain at once
simulation=$SECONDS
timeout 900 "${run[@]}" +patterns="$out/patterns.mem" +record="$out/record.txt" \
  2>&1 | tee "$out/sim.log" | grep --line-buffered "^scan-shift:" || true
grep -q "^scan-shift: shift done" "$out/sim.log" || fail "the simulation did not finish (see $out/sim.log)"
echo "scan-shift: simulated in $((SECONDS - simulation)) s"

# Judge each chain
if python3 $scan_tools/chains.py check "$out"; then
  echo "scan-shift: PASS, $chains chains in $((SECONDS - start)) s"
else
  fail "one or more chains failed, $((SECONDS - start)) s"
fi
