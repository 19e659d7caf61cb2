LEVEL ?= bnc_bank
# A sub-make for another level must not inherit this level's build folder.
ifneq ($(origin BUILD),command line)
export BUILD := build/$(LEVEL)
endif

export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export THREADS := 4
export LEVEL

# PLATFORM
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
lib_files = $(foreach vt,$(1),$(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(2)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(2)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(2)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(2)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(2)_nldm_220123.lib)

# A sub-make for another level (the top's make builds the bank) inherits the calling level's exported
# settings through the environment. Every setting that any level's configuration makes is cleared
# before this level's is read, so that a level's stages see only its own settings.
LEVEL_SETTINGS := $(shell sed -n 's/^\(export \)\{0,1\}\([A-Z][A-Z0-9_]*\) *[:?+]\{0,1\}=.*/\2/p' flow/config/*.mk | sort -u)
$(foreach setting,$(filter-out LEVEL BUILD DESIGN_JSON,$(LEVEL_SETTINGS)),$(eval $(setting) :=))
include flow/config/$(LEVEL).mk

# Detailed routing, most of each run, takes eight threads unless the level sets its own; the other
# stages four, so that a level's routing and the other level's placement can run side by side. Both
# counts are pinned, because the router's result depends on its thread count. The default comes after
# the level's settings, which clear every setting that any level makes.
ifeq ($(ROUTE_THREADS),)
ROUTE_THREADS := 8
endif

PRIMARY_VT := $(word 1,$(VT_LIST))
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEFS := $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export SLOW_LIB_FILES := $(call lib_files,$(VT_LIST),SS)
export FAST_LIB_FILES := $(call lib_files,$(VT_LIST),FF)
export SS_LIB_FILES := $(SLOW_LIB_FILES)
export TT_LIB_FILES := $(call lib_files,$(VT_LIST),TT)
export FF_LIB_FILES := $(FAST_LIB_FILES)
export SYNTH_LIB_FILES := $(SLOW_LIB_FILES)
export DFF_LIB_FILE := $(LIB_DIR)/asap7sc7p5t_SEQ_$(PRIMARY_VT)VT_SS_nldm_220123.lib
export MACRO_LEFS := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export MACRO_LIB_FILES := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
export SYNTH_MACRO_LIB_FILES := $(foreach macro,$(SYNTH_MACROS),$(LIB_DIR)/$(macro).lib)
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*
export TIEHI_CELL_AND_PORT := TIEHIx1_ASAP7_75t_$(PRIMARY_VT) H
export TIELO_CELL_AND_PORT := TIELOx1_ASAP7_75t_$(PRIMARY_VT) L
export MIN_BUF_CELL_AND_PORTS := BUFx2_ASAP7_75t_$(PRIMARY_VT) A Y
export ABC_DRIVER_CELL := BUFx2_ASAP7_75t_$(PRIMARY_VT)
export ABC_LOAD_IN_FF := 3.898
export TAP_CELL := TAPCELL_ASAP7_75t_$(PRIMARY_VT)
export SITE := asap7sc7p5t
export SDC_FILE := flow/sdc/$(LEVEL).sdc
SLVT_LIMIT := 35

STAMP := python3 flow/scripts/stamp.py
OPENROAD := openroad -threads $(THREADS) -no_init -no_splash -exit
OPENROAD_ROUTE := openroad -threads $(ROUTE_THREADS) -no_init -no_splash -exit
COMMON := flow/scripts/stamp.py
OR_COMMON := $(COMMON) flow/scripts/load.tcl $(SDC_FILE) flow/sdc/$(LEVEL)_views.sdc
PLATFORM_VARS := VT_LIST SLOW_LIB_FILES MACROS DONT_USE_CELLS SITE TAP_CELL
# Settings that every stage after synthesis reads through load.tcl.
WIRE_VARS := CLOCK_WIRE_LAYER SIGNAL_WIRE_LAYER

.PHONY: strip-demand congestion-map synth floorplan pdn place scan cts grt route eco final block-views bank-views views handoff-level abstract bank-abstract early bank-early checks tcl image pictures picture signoff clean-level

# SYNTHESIS
synth:
	$(STAMP) --stage $@ --dir $(BUILD)/synth --json $(DESIGN_JSON) \
	  --inputs $(COMMON) $(DESIGN_JSON) flow/scripts/synth.tcl flow/scripts/design_files.py flow/scripts/vt_mix.py flow/scripts/strip_parameters.py \
	  --vars $(PLATFORM_VARS) SYNTH_MACROS $(SYNTH_VARS) \
	  -- sh -c 'STAGE_DIR=$(BUILD)/synth yosys -c flow/scripts/synth.tcl && \
	    python3 flow/scripts/vt_mix.py $(BUILD)/synth/stat.txt $(SLVT_LIMIT) $(BUILD)/synth/vt.txt'

# FLOORPLAN
floorplan: synth $(FLOORPLAN_DEPENDS)
	$(STAMP) --stage $@ --dir $(BUILD)/floorplan \
	  --inputs $(OR_COMMON) $(BUILD)/synth/$(DESIGN_NAME).v flow/scripts/floorplan.tcl \
	    flow/scripts/floorplan_$(LEVEL).tcl flow/scripts/pins.tcl $(FLOORPLAN_INPUTS) \
	  --vars $(PLATFORM_VARS) $(WIRE_VARS) $(FLOORPLAN_VARS) \
	  -- sh -c 'STAGE_DIR=$(BUILD)/floorplan $(OPENROAD) flow/scripts/floorplan.tcl'

# POWER GRID
pdn: floorplan
	$(STAMP) --stage $@ --dir $(BUILD)/pdn \
	  --inputs $(OR_COMMON) $(BUILD)/floorplan/floorplan.odb flow/scripts/pdn.tcl flow/scripts/pdn_$(LEVEL).tcl \
	  --vars $(PLATFORM_VARS) $(WIRE_VARS) $(PDN_VARS) \
	  -- sh -c 'STAGE_DIR=$(BUILD)/pdn $(OPENROAD) flow/scripts/pdn.tcl'

# PLACEMENT
place: pdn
	$(STAMP) --stage $@ --dir $(BUILD)/place \
	  --inputs $(OR_COMMON) $(BUILD)/pdn/pdn.odb flow/scripts/place.tcl $(wildcard flow/scripts/place_$(LEVEL).tcl) \
	  --vars $(PLATFORM_VARS) $(WIRE_VARS) $(PLACE_VARS) $(REPAIR_VARS) \
	  -- sh -c 'STAGE_DIR=$(BUILD)/place $(OPENROAD) flow/scripts/place.tcl'

# SCAN
# The scan script swaps flops and stitches the chains by location; without it the stage passes the
# placed database on unchanged.
SCAN_SCRIPT := $(wildcard flow/scripts/scan_insert.tcl)
SCAN_SOURCE := $(if $(SCAN_SCRIPT),$(BUILD)/scan/inserted.odb,$(BUILD)/place/place.odb)
STAGE_COMMON := $(OR_COMMON) flow/scripts/corners.tcl $(BLOCK_SLOW_LIB_FILES) $(BLOCK_FAST_LIB_FILES)
REPAIR_VARS := REPAIR_MAX_SLEW_PS REPAIR_MAX_FANOUT
STAGE_VARS := $(PLATFORM_VARS) $(WIRE_VARS) CORNERS MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER $(REPAIR_VARS) $(STAGE_VARS_LEVEL)
scan: place $(SCAN_DEPENDS)
	$(STAMP) --stage $@ --dir $(BUILD)/scan \
	  --inputs $(STAGE_COMMON) $(BUILD)/place/place.odb flow/scripts/scan.tcl $(SCAN_SCRIPT) \
	  --vars $(STAGE_VARS) $(SCAN_VARS) \
	  -- sh -c '$(if $(SCAN_SCRIPT),SCAN_IN_ODB=$(BUILD)/place/place.odb SCAN_OUT_ODB=$(SCAN_SOURCE) SCAN_LEVEL=$(LEVEL) \
	    STAGE_DIR=$(BUILD)/scan $(OPENROAD) $(SCAN_SCRIPT) && )SCAN_SOURCE=$(SCAN_SOURCE) STAGE_DIR=$(BUILD)/scan \
	    $(OPENROAD) flow/scripts/scan.tcl'

# CLOCK TREE
cts: scan
	$(STAMP) --stage $@ --dir $(BUILD)/cts \
	  --inputs $(STAGE_COMMON) $(BUILD)/scan/scan.odb flow/scripts/cts.tcl $(BLOCK_LATENCY_FILE) \
	    flow/scripts/scan_restitch.tcl $(BUILD)/scan/chains.json \
	  --vars $(STAGE_VARS) $(CTS_VARS) SCAN_RESTITCH \
	  -- sh -c 'SCAN_CHAINS_IN=$(BUILD)/scan/chains.json SCAN_CHAINS_OUT=$(BUILD)/cts/chains.json \
	    STAGE_DIR=$(BUILD)/cts $(OPENROAD) flow/scripts/cts.tcl'

# The blocks' routed views, which a top's ECO and finishing read, and its global route and detailed
# route where the level sets GRT_FINAL_VIEWS.
FINAL_VIEWS := $(FINAL_BLOCK_SLOW_LIB_FILES) $(FINAL_BLOCK_FAST_LIB_FILES)
FINAL_VIEWS_ENV := $(if $(FINAL_VIEWS),BLOCK_SLOW_LIB_FILES="$(FINAL_BLOCK_SLOW_LIB_FILES)" BLOCK_FAST_LIB_FILES="$(FINAL_BLOCK_FAST_LIB_FILES)")
GRT_VIEWS := $(if $(GRT_FINAL_VIEWS),$(FINAL_VIEWS))
GRT_VIEWS_ENV := $(if $(GRT_FINAL_VIEWS),$(FINAL_VIEWS_ENV) )
GRT_DEPENDS := $(if $(GRT_FINAL_VIEWS),$(ECO_DEPENDS))

# GLOBAL ROUTE
# Stops on any overflow, leaving failed.odb and the congestion report for reading.
grt: cts $(GRT_DEPENDS)
	$(STAMP) --stage $@ --dir $(BUILD)/grt \
	  --inputs $(STAGE_COMMON) $(GRT_VIEWS) $(BUILD)/cts/cts.odb flow/scripts/grt.tcl flow/scripts/rebuffer_chains.tcl \
	  --vars $(STAGE_VARS) $(GRT_VARS) \
	  -- sh -c '$(GRT_VIEWS_ENV)STAGE_DIR=$(BUILD)/grt $(OPENROAD) flow/scripts/grt.tcl'

# DETAILED ROUTE
route: grt
	$(STAMP) --stage $@ --dir $(BUILD)/route \
	  --inputs $(STAGE_COMMON) $(GRT_VIEWS) $(BUILD)/grt/grt.odb flow/scripts/route.tcl \
	  --vars $(STAGE_VARS) ROUTE_END_ITERATIONS \
	  -- sh -c '$(GRT_VIEWS_ENV)STAGE_DIR=$(BUILD)/route $(OPENROAD_ROUTE) flow/scripts/route.tcl'

# ECO
# Mends what detailed routing left on the routed database, then the timing on extracted wires; passes
# it on unchanged when clean. A top's ECO and finishing read the blocks' routed views.
eco: route $(ECO_DEPENDS)
	$(STAMP) --stage $@ --dir $(BUILD)/eco \
	  --inputs $(STAGE_COMMON) $(FINAL_VIEWS) $(BUILD)/route/route.odb flow/scripts/eco.tcl flow/scripts/eco_route.tcl flow/scripts/extract.tcl flow/scripts/vt_swaps.tcl \
	    flow/scripts/rebuffer_chains.tcl \
	    flow/scripts/clock_slew.tcl \
	  --vars $(STAGE_VARS) ECO_TIMING_REPAIR ECO_DRC_REPAIR ECO_SETUP_MARGIN_PS ECO_HOLD_MARGIN_PS ECO_BUFFER_PERCENT SETUP_REPAIR \
	    ECO_CLOCK_SLEW_PS ECO_CLOCK_SLEW_MASTER ECO_CLOCK_SLEW_SKIP ECO_ROUTE_ITERATIONS ECO_MARKERS_ALLOWED ECO_CONGESTION_ITERATIONS \
	    ECO_VT_SWAP_FIRST ECO_SETUP_SEQUENCE ECO_REMOVE_REBUFFER_CHAINS ECO_GLOBAL_ROUTE ROUTING_ADJUSTMENTS \
	    ECO_SWAP_SETUP_GUARD_PS ECO_SWAP_HOLD_GUARD_PS ECO_SWAP_ROUNDS \
	  -- sh -c '$(FINAL_VIEWS_ENV) STAGE_DIR=$(BUILD)/eco $(OPENROAD_ROUTE) flow/scripts/eco.tcl'

# FINISHING
# Fill, the final database, netlist and DEF, extraction, then the GDS merged by KLayout with the
# platform's layer map, from a technology file whose LEF paths count from the DEF's folder. Each
# level's generated vias carry the level's name, so that a block's vias stay its own in the top.
GDS_FILES := $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(BLOCK_GDS)
final: eco
	$(STAMP) --stage $@ --dir $(BUILD)/final \
	  --inputs $(STAGE_COMMON) $(FINAL_VIEWS) $(BUILD)/eco/eco.odb flow/scripts/final.tcl flow/scripts/stream.py \
	    $(BLOCK_GDS) \
	  --vars $(STAGE_VARS) FILL_CELLS \
	  -- sh -c '$(FINAL_VIEWS_ENV) FINAL_SOURCE=$(BUILD)/eco/eco.odb STAGE_DIR=$(BUILD)/final $(OPENROAD) flow/scripts/final.tcl && \
	    python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	      --output $(BUILD)/final/klayout.lyt --reference-dir $(BUILD)/final \
	      --lef-files $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) $(BLOCK_LEFS) && \
	    GDS_ALLOW_EMPTY="fakeram.*" klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(BUILD)/final/$(DESIGN_NAME).def \
	      -rd in_files="$(GDS_FILES)" -rd tech_file=$(BUILD)/final/klayout.lyt \
	      -rd out_file=$(BUILD)/final/$(DESIGN_NAME).gds -r flow/scripts/stream.py'

# BLOCK VIEWS
# From the routed database and its extracted parasitics.
block-views: final abstract
	$(STAMP) --stage $@ --dir $(BUILD)/views \
	  --inputs $(STAGE_COMMON) $(BUILD)/final/$(DESIGN_NAME).odb $(BUILD)/final/$(DESIGN_NAME).spef flow/scripts/views.tcl \
	    $(BUILD)/abstract/$(DESIGN_NAME).lef \
	  --vars $(PLATFORM_VARS) $(WIRE_VARS) \
	  -- sh -c 'for corner in SS TT FF; do VIEW_CORNER=$$corner STAGE_DIR=$(BUILD)/views \
	    $(OPENROAD) flow/scripts/views.tcl || exit 1; done && \
	    cmp $(BUILD)/abstract/$(DESIGN_NAME).lef $(BUILD)/views/$(DESIGN_NAME).lef'

# HAND-OFF VIEWS
# Both levels' views for chip integration, taken from the final stages and the bank's block views as
# they stand; no flow stage runs. Each level's SDC per mode, and the top's abstract, are written from
# its final database. The target fails when any view is missing.
HANDOFF := build/handoff
views:
	$(MAKE) -f flow/flow.mk LEVEL=bnc_bank handoff-level
	$(MAKE) -f flow/flow.mk LEVEL=bnc_top handoff-level
	python3 scripts/handoff.py --out $(HANDOFF) --check

handoff-level:
	$(FINAL_VIEWS_ENV) python3 scripts/handoff.py --out $(HANDOFF) --level $(LEVEL)

# SRAM POWER VIEWS
# The kit's SRAM views with their power set to zero. Sign-off's power and IR analysis read these,
# and add the specification's SRAM figures to each instance (power.macro_mw), which the kit's
# placeholder energies would otherwise double.
MACRO_POWER_LIBS := $(foreach macro,fakeram_256x128 fakeram7_64x28 fakeram7_128x64,build/macro_libs/$(macro).lib)

.PHONY: macro-libs
macro-libs:
	mkdir -p build/macro_libs
	for lib in $(MACRO_POWER_LIBS); do \
	  python3 scripts/macro_power_lib.py $(LIB_DIR)/$$(basename $$lib) $$lib || exit 1; \
	done

bank-views:
	$(MAKE) -f flow/flow.mk LEVEL=bnc_bank BUILD=build/bnc_bank DESIGN_JSON=designs/bnc_bank.json block-views

# EARLY ABSTRACT
# The abstract and the SS timing view of the placed database (ideal clocks, estimated wires), so
# that the top can be floorplanned and placed while the bank is routed. The block-views stage fails if
# the routed bank's abstract differs from it, since the top's floorplan rests on it.
abstract: place
	$(STAMP) --stage $@ --dir $(BUILD)/abstract \
	  --inputs $(STAGE_COMMON) $(BUILD)/place/place.odb flow/scripts/views.tcl \
	  --vars $(PLATFORM_VARS) $(WIRE_VARS) \
	  -- sh -c 'VIEW_CORNER=SS VIEW_SOURCE=$(BUILD)/place/place.odb STAGE_DIR=$(BUILD)/abstract \
	    $(OPENROAD) flow/scripts/views.tcl'

bank-abstract:
	$(MAKE) -f flow/flow.mk LEVEL=bnc_bank BUILD=build/bnc_bank DESIGN_JSON=designs/bnc_bank.json abstract

# EARLY TIMING VIEWS
# SS and FF views of the globally routed bank, with its clock tree and estimated wires, one session a
# corner. The top is taken from scan insertion to detailed routing on them, while the bank routes;
# its ECO stage then repairs against the routed bank's views.
early: grt
	$(STAMP) --stage $@ --dir $(BUILD)/early \
	  --inputs $(STAGE_COMMON) $(BUILD)/grt/grt.odb flow/scripts/views.tcl \
	  --vars $(PLATFORM_VARS) $(WIRE_VARS) \
	  -- sh -c 'for corner in SS FF; do VIEW_CORNER=$$corner VIEW_SOURCE=$(BUILD)/grt/grt.odb STAGE_DIR=$(BUILD)/early \
	    $(OPENROAD) flow/scripts/views.tcl || exit 1; done'

bank-early:
	$(MAKE) -f flow/flow.mk LEVEL=bnc_bank BUILD=build/bnc_bank DESIGN_JSON=designs/bnc_bank.json early

# CI
# The CI runs the bank through placement (make place), then these checks, which fail on an
# unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected
# supply pin, in every mode. The three modes run side by side, each in its own session and log; any
# failure fails the target.
checks:
	mkdir -p $(BUILD)/checks
	for mode in func shift mbist; do \
	  { SIGNOFF_MODE=$$mode STAGE_DIR=$(BUILD)/checks $(OPENROAD) \
	    -log $(BUILD)/checks/$$mode.log flow/scripts/ci_checks.tcl > /dev/null; \
	    echo $$? > $(BUILD)/checks/$$mode.rc; } & \
	done; wait; \
	status=0; for mode in func shift mbist; do \
	  if [ "$$(cat $(BUILD)/checks/$$mode.rc 2>/dev/null)" = 0 ]; then tail -1 $(BUILD)/checks/$$mode.log; \
	  else echo "checks in mode $$mode: failed"; tail -20 $(BUILD)/checks/$$mode.log; status=1; fi; \
	done; exit $$status
	python3 scripts/check_floorplan.py --level $(LEVEL)

# ANALYSIS
# Runs one Tcl script in the level's settings, for reading paths by hand: make ... tcl SCRIPT=file.
tcl:
	STAGE_DIR=$(BUILD)/analysis $(OPENROAD) $(SCRIPT)

# PICTURES
# KLayout draws the latest checkpoint's DEF; the rails and the lower vias are hidden so that macros,
# straps and cells stay readable.
IMAGE_STAGE = $(lastword $(foreach stage,floorplan pdn place,$(if $(wildcard $(BUILD)/$(stage)/$(stage).def),$(stage))))
image:
	mkdir -p $(BUILD)/image
	klayout -zz -r flow/scripts/image.py -rd def_file=$(BUILD)/$(IMAGE_STAGE)/$(IMAGE_STAGE).def \
	  -rd lefs="$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) $(BLOCK_LEFS)" -rd out=$(BUILD)/image/$(LEVEL).png \
	  -rd width=1600 -rd height=$(IMAGE_HEIGHT) -rd hide="M1 M2 V1 V2 LVTN LVTP" > $(BUILD)/image/log.txt 2>&1
	test -s $(BUILD)/image/$(LEVEL).png

clean-level:
	rm -rf $(addprefix $(BUILD)/,synth floorplan pdn place scan cts grt route eco final views)

# SIGN-OFF
# Rebuilds both levels to GDS and collects the hand-off views, then runs sign-off on each and the
# project's own checks. The bank is taken to its early views first; its detailed route and the top's
# placement and tree then run side by side. The top's global route reads the routed bank's views.
# Every step runs; the target fails if any of them failed. Sign-off runs alone after the flow, on twelve
# cores (the top's DRC alone is 569 windows of about a minute each), and writes its figures to
# runs/signoff.csv.
SIGNOFF_JOBS := 12
signoff: macro-libs
	$(MAKE) -f flow/flow.mk LEVEL=bnc_bank early
	$(MAKE) -f flow/flow.mk LEVEL=bnc_bank block-views & bank=$$!; \
	$(MAKE) -f flow/flow.mk LEVEL=bnc_top cts; top=$$?; \
	wait $$bank && [ $$top -eq 0 ]
	$(MAKE) -f flow/flow.mk LEVEL=bnc_top final
	status=0; \
	$(MAKE) -f flow/flow.mk views || status=1; \
	signoff run signoff/bnc_bank.toml --out build/signoff/bnc_bank -j $(SIGNOFF_JOBS) --record || status=1; \
	signoff run signoff/bnc_top.toml --out build/signoff/bnc_top -j $(SIGNOFF_JOBS) --record || status=1; \
	$(MAKE) -f Makefile own-checks || status=1; \
	exit $$status

# PICTURES
# Both levels from their newest checkpoint's DEF, small enough for the repository.
PICTURE_STAGES := floorplan/floorplan pdn/pdn place/place scan/scan cts/cts grt/grt route/route eco/eco
newest_def = $(lastword $(wildcard $(foreach stage,$(PICTURE_STAGES),build/$(1)/$(stage).def)) $(wildcard build/$(1)/final/$(1).def))
pictures:
	mkdir -p runs/pictures build/pictures
	for level in bnc_bank bnc_top; do \
	  $(MAKE) -f flow/flow.mk LEVEL=$$level picture || exit 1; \
	done

# Global-route guides across cut lines through the top's strips and corner, against their tracks.
strip-demand:
	STAGE_DIR=$(BUILD)/analysis $(OPENROAD) flow/scripts/strip_demand.tcl

# The global route's overflow markers over the outline and macros.
congestion-map:
	klayout -zz -r flow/scripts/congestion_map.py -rd def_file=$(BUILD)/grt/grt.def \
	  -rd lefs="$(MACRO_LEFS) $(BLOCK_LEFS)" -rd report=$(BUILD)/grt/congestion.rpt \
	  -rd out=runs/pictures/$(LEVEL)_congestion.png -rd width=900
	test -s runs/pictures/$(LEVEL)_congestion.png

picture:
	klayout -zz -r flow/scripts/image.py -rd def_file=$(call newest_def,$(LEVEL)) \
	  -rd lefs="$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) $(BLOCK_LEFS)" -rd out=runs/pictures/$(LEVEL).png \
	  -rd width=1000 -rd height=$(shell expr $(IMAGE_HEIGHT) \* 5 / 8) -rd hide="M1 M2 V1 V2 LVTN LVTP" > build/pictures/$(LEVEL).log 2>&1
	test -s runs/pictures/$(LEVEL).png
	test $$(stat -c %s runs/pictures/$(LEVEL).png) -lt 400000
