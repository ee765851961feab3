#!/usr/bin/env bash
# Runs on the synthesized netlist, not the RTL, because Icarus cannot parse parts of the RTL
# (concurrent assertions, member selects with a variable index). The kit's cell models and the
# project's macro models keep the simulation four-state, so a macro reads unknown until written.
set -uo pipefail

netlist=${1:-build/flow/synth/gpmr.v}
out=${2:-build/checks/xcheck}
timeout_s=${XCHECK_TIMEOUT:-1800}
root=$(cd "$(dirname "$0")/.." && pwd)
kit_models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

fail() {
  echo "xcheck: $1"
  echo "0 passed, 1 failed"
  exit 1
}

[[ -f $netlist ]] || fail "$netlist not found"
for tool in iverilog vvp python3; do
  command -v $tool > /dev/null || fail "$tool not found"
done
mkdir -p "$out"
out=$(cd "$out" && pwd)
start=$(date +%s)

# models
python3 "$root/scripts/sim_cells.py" "$kit_models" "$out/cells.v" --flavour L --flavour SL \
  --skip "$root/models/ICGx1_ASAP7_75t_L.v" || fail "no cell models"

# the flip-flops that the control reset race watches
python3 "$root/scripts/xcheck_registers.py" "$netlist" "$out/xcheck_registers.svh" || fail "no register list"

# compile
iverilog -g2012 -I "$out" -o "$out/xcheck.vvp" -s xcheck_tb "$out/cells.v" "$root"/models/*.v "$netlist" \
  "$root/tests/xcheck/xcheck_tb.sv" > "$out/compile.log" 2>&1 || {
  grep -i error "$out/compile.log" | head -20
  fail "iverilog failed, see $out/compile.log"
}
compiled=$(date +%s)

# simulate from the repository, where the bench finds its case set
(cd "$root" && timeout "$timeout_s" vvp -n "$out/xcheck.vvp" +cases=tests/cases/short) > "$out/simulation.log" 2>&1
status=$?
finished=$(date +%s)
grep '^xcheck' "$out/simulation.log"
echo "xcheck: $netlist, compile $((compiled - start)) s, simulation $((finished - compiled)) s, log $out/simulation.log"
[[ $status -eq 0 ]] || fail "vvp stopped with status $status"

summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/simulation.log" | tail -1)
[[ -n $summary ]] || fail "no result in $out/simulation.log"
echo "$summary"
[[ $summary == *" 0 failed" ]]
