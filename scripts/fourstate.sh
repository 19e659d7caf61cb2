#!/bin/bash
set -euo pipefail

bank=${1:?usage: fourstate.sh BANK_NETLIST TOP_NETLIST [OUT_DIR]}
top=${2:?usage: fourstate.sh BANK_NETLIST TOP_NETLIST [OUT_DIR]}
out=${3:-build/checks/fourstate}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

for file in "$bank" "$top" tests/fourstate_tb.sv "$cells"/asap7sc7p5t_SEQ_RVT_TT_220101.v; do
  [ -f "$file" ] || { echo "fourstate: missing $file" >&2; exit 1; }
done
mkdir -p "$out"
rm -f "$out"/sim "$out"/sim.log

# NETLISTS
# The kit ships behavioural models for RVT cells only. LVT and SLVT cells have the same function,
# so they are renamed to their RVT models in a copy of each netlist.
for netlist in "$bank" "$top"; do
  sed -E 's/_ASAP7_75t_(SL|L) /_ASAP7_75t_R /' "$netlist" > "$out/$(basename "$netlist")"
done

# BUILD
# empty.v gives the physical-only cells (taps, fill, decap) of a final netlist.
iverilog -g2012 -o "$out/sim" -s fourstate_tb \
  -Wno-timescale -Wno-implicit-dimensions -Wno-portbind \
  tests/fourstate_tb.sv \
  "$out/$(basename "$top")" "$out/$(basename "$bank")" \
  model/sram/*.sv \
  -l "$cells/empty.v" \
  "$cells"/asap7sc7p5t_AO_RVT_TT_201020.v \
  "$cells"/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  "$cells"/asap7sc7p5t_OA_RVT_TT_201020.v \
  "$cells"/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  "$cells"/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
  > "$out/build.log" 2>&1 || { grep -v "sorry: ifnone" "$out/build.log" >&2; exit 1; }

# RUN
vvp -n "$out/sim" | tee "$out/sim.log"
grep -q "^FOURSTATE PASS" "$out/sim.log"
