#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/.."

bad=0
case "${1:-}" in
  "") ;;
  --bad) bad=1 ;;
  *) echo "usage: $0 [--bad]" >&2; exit 2 ;;
esac

out=build/xcheck
[ "$bad" -eq 1 ] && out=build/xcheck/bad
timeout_s=${XCHECK_TIMEOUT:-300}

# TOOLS AND KIT FILES
for tool in iverilog vvp python3 patch; do
  command -v "$tool" > /dev/null || { echo "XCHECK FAIL $tool not found"; exit 1; }
done
[ -n "${PDK_ROOT:-}" ] || { echo "XCHECK FAIL PDK_ROOT is not set"; exit 1; }

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
kit_models=(
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
)
for file in "${kit_models[@]}"; do
  [ -f "$file" ] || { echo "XCHECK FAIL missing $file"; exit 1; }
done

# RTL COPY
# Icarus 13 rejects a part select of a packed array element under a loop index.
# tests/xcheck/icarus.patch rewrites those lines into equivalent forms in the copy; rtl/ is
# simulated as it is otherwise.
rm -rf "$out/rtl"
mkdir -p "$out/rtl"
cp rtl/*.sv "$out/rtl/"
patch -s -p1 -d "$out" < tests/xcheck/icarus.patch
if [ "$bad" -eq 1 ]; then
  patch -s -p1 -d "$out" < tests/cases/xcheck_bad/mbist_fail_no_reset.patch
fi

mapfile -t rtl_files < <(python3 -c '
import json
for name in json.load(open("design.json"))["files"]:
    print(name)
')
[ "${#rtl_files[@]}" -gt 0 ] || { echo "XCHECK FAIL design.json lists no files"; exit 1; }

# BUILD
# The kit cell model is not used: Icarus rejects its edge-sensitive ifnone paths.
# Concurrent assertions are dropped with -gsupported-assertions, as Icarus cannot run them.
start=$(date +%s)
if ! iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -s vcap_xcheck_tb -o "$out/vcap_xcheck.vvp" \
    tests/xcheck/vcap_xcheck_tb.sv tests/xcheck/sg13g2_slgcp_1.v "${kit_models[@]}" \
    "${rtl_files[@]/#/$out/}" > "$out/compile.log" 2>&1; then
  grep -v "constant selects in always_" "$out/compile.log" | tail -n 20
  echo "XCHECK FAIL iverilog could not build the design, see $out/compile.log"
  exit 1
fi

# RUN
status=0
timeout "$timeout_s" vvp -n "$out/vcap_xcheck.vvp" > "$out/sim.log" 2>&1 || status=$?
last=$(tail -n 1 "$out/sim.log")
echo "$last"
echo "xcheck: $(( $(date +%s) - start )) s, log $out/sim.log"

if [ "$status" -eq 124 ]; then
  echo "XCHECK FAIL timed out after $timeout_s s"
  exit 1
fi
[ "$status" -eq 0 ] && [ "$last" = "XCHECK PASS" ]
