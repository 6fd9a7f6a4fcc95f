#!/bin/bash
# Four-state reset simulation in Icarus
# Usage: scripts/four_state.sh [+bad_input]
set -euo pipefail
cd "$(dirname "$0")/.."
# Keep the bad-input run in a folder of its own, so that both can run at once
out=build/four_state${1:+_bad_input}
mkdir -p "$out"

# Compile the RTL with the macro and clock-gate models
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
echo "four-state: compiling"
iverilog -g2012 -o "$out/tb.vvp" -s four_state_tb \
  tests/models/*.v models/*.sv $files tests/four_state/four_state_tb.sv \
  > "$out/compile.log" 2>&1 || { grep -v "sorry: constant selects" "$out/compile.log"; echo "four-state: compile failed"; exit 1; }

# Run, and judge only what follows the reset release
echo "four-state: simulating"
vvp -n "$out/tb.vvp" "$@" > "$out/run.log" 2>&1 || true
after_release=$(sed -n '/resets released\|no reset pulse/,$p' "$out/run.log")
grep "^four-state:" "$out/run.log"
if ! grep -q "FOUR-STATE PASS" <<< "$after_release"; then
  echo "four-state: FAIL"
  exit 1
fi
if grep -q "^ERROR" <<< "$after_release"; then
  echo "four-state: FAIL, an assertion fired after reset"
  exit 1
fi
echo "four-state: PASS"
