# OWN CHECKS
# Each level is read at its latest stage: the final netlist or database once the flow has written it,
# else the placed database, else the synthesized netlist. Every check prints the files that it read.

BANK_NETLIST ?= $(firstword $(wildcard build/bnc_bank/final/bnc_bank.v) build/bnc_bank/synth/bnc_bank.v)
TOP_NETLIST ?= $(firstword $(wildcard build/bnc_top/final/bnc_top.v) build/bnc_top/synth/bnc_top.v)

# A database is read with the netlist written beside it, which carries the same names.
BANK_POWER_DB ?= $(firstword $(wildcard build/bnc_bank/final/bnc_bank.odb build/bnc_bank/place/place.odb))
TOP_POWER_DB ?= $(firstword $(wildcard build/bnc_top/final/bnc_top.odb build/bnc_top/place/place.odb))
BANK_POWER_NETLIST := $(if $(BANK_POWER_DB),$(basename $(BANK_POWER_DB)).v,build/bnc_bank/synth/bnc_bank.v)
TOP_POWER_NETLIST := $(if $(TOP_POWER_DB),$(basename $(TOP_POWER_DB)).v,build/bnc_top/synth/bnc_top.v)

.PHONY: check-gating check-vt check-fourstate check-power check-scan own-checks

check-gating:
	python3 scripts/check_gating.py --bank $(BANK_NETLIST) --top $(TOP_NETLIST) --min 90

check-vt:
	python3 scripts/check_vt.py --bank $(BANK_NETLIST) --top $(TOP_NETLIST) --max 35

check-fourstate:
	bash scripts/fourstate.sh $(BANK_NETLIST) $(TOP_NETLIST) build/checks/fourstate

check-power:
	python3 scripts/power_report.py \
	  --bank-netlist $(BANK_POWER_NETLIST) --bank-db "$(BANK_POWER_DB)" --bank-sdc flow/sdc/bnc_bank.sdc \
	  --top-netlist $(TOP_POWER_NETLIST) --top-db "$(TOP_POWER_DB)" --top-sdc flow/sdc/bnc_top.sdc \
	  --bank-lef build/bnc_bank/views/bnc_bank.lef --bank-lib build/bnc_bank/views/bnc_bank_TT.lib \
	  --idle-max 15 --quarter-max 40 --out build/checks/power

# Shift through every chain of each level's final netlist (the scan stage's netlist until then).
BANK_SCAN_NETLIST ?= $(firstword $(wildcard build/bnc_bank/final/bnc_bank.v) build/bnc_bank/scan/scan.v)
TOP_SCAN_NETLIST ?= $(firstword $(wildcard build/bnc_top/final/bnc_top.v) build/bnc_top/scan/scan.v)

check-scan:
	python3 scripts/scan_sim.py --netlist $(BANK_SCAN_NETLIST) --chains build/bnc_bank/scan/chains.json --out build/checks/scan/bnc_bank
	python3 scripts/scan_sim.py --netlist $(TOP_SCAN_NETLIST) --chains build/bnc_top/scan/chains.json --out build/checks/scan/bnc_top

own-checks: check-gating check-vt check-fourstate check-power check-scan
