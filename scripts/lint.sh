#!/usr/bin/env bash
# Lints the whole RTL with Verilator; the clock-gate cell is stood in by the model that the power scripts use.
set -euo pipefail
cd "$(dirname "$0")/.."
files=$(python3 flow/scripts/design_files.py design.json files)
verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-DECLFILENAME --top-module bnc_top \
  $files model/sram/*.sv tests/power_icg_model.sv
echo "lint clean"
