#!/usr/bin/env bash
# Ties the test enable of one window bank's macro gate to 1'b0. The bench holds scan_en at 0, so
# only the scan shift simulation can see that the bank's clock then stays off in shift mode.
set -euo pipefail

netlist=$1
out=$2
gate='\\g_window_bank\[3\]\.u_sram\.u_gate\.u_icg'

mkdir -p "$(dirname "$out")"
sed -E "/^ +ICG[A-Za-z0-9_]+ $gate +\(/,/\);$/ s/\.SE\([^)]*\)/.SE(1'b0)/" "$netlist" > "$out"
edits=$(diff "$netlist" "$out" | grep -c "^> .*\.SE(1'b0)" || true)
changed=$(diff "$netlist" "$out" | grep -c '^>' || true)
if [[ $edits -ne 1 || $changed -ne 1 ]]; then
  echo "macro_gate_test_enable: expected one edit of g_window_bank[3].u_sram.u_gate.u_icg in $netlist, made $changed" >&2
  exit 1
fi
echo "macro_gate_test_enable: SE of g_window_bank[3].u_sram.u_gate.u_icg tied to 1'b0 in $out"
