# Phobos-LL implementation flow
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:
.DEFAULT_GOAL := place

include flow/settings.mk

TOP := phobos_ll
NUM_THREADS ?= 8
FLOW_DIR ?= build/flow
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FUNC := constraints/phobos_ll.func.sdc
SDC_SHIFT := constraints/phobos_ll.shift.sdc
PYTHON ?= python3
OPENROAD ?= openroad
YOSYS ?= yosys

export TMPDIR := /tmp
export TOP NUM_THREADS FLOW_DIR RTL_FILES SDC_FUNC SDC_SHIFT
export PLATFORM_DIR LIB_DIR LEF_DIR MACROS
export SYNTH_VT SYNTH_CORNER SYNTH_ABC_DELAY_PS SYNTH_DONT_USE SYNTH_CLOCKGATE_CELL SYNTH_CLOCKGATE_MIN_FLOPS SYNTH_SLVT_MAX_PCT
export CORE_UTILIZATION CORE_ASPECT CORE_MARGIN_UM RX_WIDTH_FRACTION MACRO_CHANNEL_UM MACRO_HALO_UM TAP_CELL TAP_DISTANCE_UM PIN_LAYERS_NS PIN_LAYERS_WE
export SCAN_CHAINS SCAN_HCLK_CHAIN
export GPL_DENSITY GPL_TIMING_DRIVEN GPL_ROUTABILITY_DRIVEN
export MIN_ROUTING_LAYER MAX_ROUTING_LAYER SETUP_SLACK_MARGIN_PS HOLD_SLACK_MARGIN_PS REPAIR_HOLD

SYNTH_DIR := $(FLOW_DIR)/synth
FLOORPLAN_DIR := $(FLOW_DIR)/floorplan
SCAN_DIR := $(FLOW_DIR)/scan
GPL_DIR := $(FLOW_DIR)/global_place
STITCH_DIR := $(FLOW_DIR)/stitch
PLACE_DIR := $(FLOW_DIR)/place
CHECK_DIR := $(FLOW_DIR)/checks
export SYNTH_DIR FLOORPLAN_DIR SCAN_DIR GPL_DIR STITCH_DIR PLACE_DIR CHECK_DIR

NETLIST := $(SYNTH_DIR)/$(TOP).v
FLOORPLAN_DB := $(FLOORPLAN_DIR)/floorplan.odb
SCAN_DB := $(SCAN_DIR)/scan.odb
GPL_DB := $(GPL_DIR)/global_place.odb
STITCH_DB := $(STITCH_DIR)/stitched.odb
CHAINS := $(STITCH_DIR)/chains.txt
PLACED_DB := $(PLACE_DIR)/placed.odb
export NETLIST FLOORPLAN_DB SCAN_DB GPL_DB STITCH_DB CHAINS PLACED_DB

# stage inputs and settings
SYNTH_INPUTS := $(RTL_FILES) flow/synth.tcl flow/synth_report.py
SYNTH_SETTINGS := TOP RTL_FILES PLATFORM_DIR MACROS SYNTH_VT SYNTH_CORNER SYNTH_ABC_DELAY_PS SYNTH_DONT_USE SYNTH_CLOCKGATE_CELL SYNTH_CLOCKGATE_MIN_FLOPS SYNTH_SLVT_MAX_PCT
OPENROAD_COMMON := flow/common.tcl
FLOORPLAN_INPUTS := $(NETLIST) $(OPENROAD_COMMON) flow/floorplan.tcl flow/macro_place.tcl flow/pin_place.tcl flow/pdn.tcl
FLOORPLAN_SETTINGS := SYNTH_VT MACROS CORE_UTILIZATION CORE_ASPECT CORE_MARGIN_UM RX_WIDTH_FRACTION MACRO_CHANNEL_UM MACRO_HALO_UM TAP_CELL TAP_DISTANCE_UM PIN_LAYERS_NS PIN_LAYERS_WE
SCAN_INPUTS := $(FLOORPLAN_DB) $(OPENROAD_COMMON) flow/scan_swap.tcl
SCAN_SETTINGS := SYNTH_VT
GPL_INPUTS := $(SCAN_DB) $(OPENROAD_COMMON) flow/global_place.tcl $(SDC_FUNC)
GPL_SETTINGS := SYNTH_VT GPL_DENSITY GPL_TIMING_DRIVEN GPL_ROUTABILITY_DRIVEN MIN_ROUTING_LAYER MAX_ROUTING_LAYER NUM_THREADS
STITCH_INPUTS := $(GPL_DB) $(OPENROAD_COMMON) flow/scan_stitch.tcl
STITCH_SETTINGS := SCAN_CHAINS SCAN_HCLK_CHAIN
PLACE_INPUTS := $(STITCH_DB) $(OPENROAD_COMMON) flow/place.tcl $(SDC_FUNC)
PLACE_SETTINGS := SYNTH_VT MIN_ROUTING_LAYER MAX_ROUTING_LAYER SETUP_SLACK_MARGIN_PS HOLD_SLACK_MARGIN_PS REPAIR_HOLD NUM_THREADS

# A stamp holds the hashes of a stage's inputs and its settings, and is rewritten only
# when they change, so a stage reruns on a change of content and never of a date.
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); printf '%s\n' $(foreach setting,$(2),'$(setting)=$($(setting))'); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

# LOG, COMMAND: runs the command with its output in the log and the run time at its end
define run
	@mkdir -p $(dir $(1))
	@start=$$(date +%s); $(2) 2>&1 | tee $(1); echo "runtime $$(( $$(date +%s) - start )) s" | tee -a $(1)
endef

OPENROAD_RUN = $(OPENROAD) -no_init -no_splash -exit -threads $(NUM_THREADS)

.PHONY: FORCE run-openroad synth floorplan scan global_place stitch place ci-flow check-flow check-floorplan images clean-flow
FORCE:

# synthesis
synth: $(NETLIST)

$(SYNTH_DIR)/stamp: $(RTL_FILES) FORCE
	$(call stamp,$(SYNTH_INPUTS),$(SYNTH_SETTINGS))

$(NETLIST): $(SYNTH_DIR)/stamp
	$(call run,$(SYNTH_DIR)/synth.log,$(YOSYS) -c flow/synth.tcl)
	$(PYTHON) flow/synth_report.py $(SYNTH_DIR)/synth_stat.json $(NETLIST) | tee $(SYNTH_DIR)/synth_report.txt

# floorplan, macros, pins, taps and grid
floorplan: $(FLOORPLAN_DB)

$(FLOORPLAN_DIR)/stamp: $(NETLIST) FORCE
	$(call stamp,$(FLOORPLAN_INPUTS),$(FLOORPLAN_SETTINGS))

$(FLOORPLAN_DB): $(FLOORPLAN_DIR)/stamp
	$(call run,$(FLOORPLAN_DIR)/floorplan.log,$(OPENROAD_RUN) flow/floorplan.tcl)

# scan flops
scan: $(SCAN_DB)

$(SCAN_DIR)/stamp: $(FLOORPLAN_DB) FORCE
	$(call stamp,$(SCAN_INPUTS),$(SCAN_SETTINGS))

$(SCAN_DB): $(SCAN_DIR)/stamp
	$(call run,$(SCAN_DIR)/scan.log,$(OPENROAD_RUN) flow/scan_swap.tcl)

# global placement
global_place: $(GPL_DB)

$(GPL_DIR)/stamp: $(SCAN_DB) FORCE
	$(call stamp,$(GPL_INPUTS),$(GPL_SETTINGS))

$(GPL_DB): $(GPL_DIR)/stamp
	$(call run,$(GPL_DIR)/global_place.log,$(OPENROAD_RUN) flow/global_place.tcl)

# scan chains by location
stitch: $(STITCH_DB)

$(STITCH_DIR)/stamp: $(GPL_DB) FORCE
	$(call stamp,$(STITCH_INPUTS),$(STITCH_SETTINGS))

$(STITCH_DB) $(CHAINS) &: $(STITCH_DIR)/stamp
	$(call run,$(STITCH_DIR)/stitch.log,$(OPENROAD_RUN) flow/scan_stitch.tcl)

# repair and detailed placement
place: $(PLACED_DB)

$(PLACE_DIR)/stamp: $(STITCH_DB) FORCE
	$(call stamp,$(PLACE_INPUTS),$(PLACE_SETTINGS))

$(PLACED_DB): $(PLACE_DIR)/stamp
	$(call run,$(PLACE_DIR)/place.log,$(OPENROAD_RUN) flow/place.tcl)

# checks
# The checks hold the stitched database by default; a legalized one gets the full grid
# check: make check-flow CHECK_DB=build/flow/place/placed.odb CHECK_LEGAL=1
CHECK_DB ?= $(STITCH_DB)
CHECK_LEGAL ?= 0
export CHECK_DB CHECK_LEGAL

check-flow: $(CHECK_DB)
	$(call run,$(CHECK_DIR)/check_func.log,CHECK_MODE=func CHECK_TREE_BUILT=0 $(OPENROAD_RUN) flow/check_flow.tcl)
	$(call run,$(CHECK_DIR)/check_func_tree.log,CHECK_MODE=func CHECK_TREE_BUILT=1 $(OPENROAD_RUN) flow/check_flow.tcl)
	$(call run,$(CHECK_DIR)/check_shift.log,CHECK_MODE=shift CHECK_TREE_BUILT=0 $(OPENROAD_RUN) flow/check_flow.tcl)

check-floorplan: $(STITCH_DB) $(CHAINS)
	$(call run,$(CHECK_DIR)/check_floorplan.log,$(OPENROAD) -no_init -no_splash -exit -python scripts/check_floorplan.py \
	  --floorplan $(FLOORPLAN_DB) --placed $(STITCH_DB) --chains $(CHAINS) --settings flow/settings.mk)

ci-flow: check-flow check-floorplan

# Picture of a stage's database: make images IMAGE_DB=build/flow/place/placed.odb
IMAGE_DB ?= $(PLACED_DB)
IMAGE_NAME = $(FLOW_DIR)/images/$(basename $(notdir $(IMAGE_DB)))
IMAGE_LEFS = $(LEF_DIR)/asap7_tech_1x_201209.lef $(foreach vt,$(subst VT,,$(SYNTH_VT)),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(foreach macro,$(MACROS),$(LEF_DIR)/$(macro).lef)
images:
	@mkdir -p $(FLOW_DIR)/images
	$(call run,$(FLOW_DIR)/images/images.log,IMAGE_DB=$(IMAGE_DB) IMAGE_DEF=$(IMAGE_NAME).def $(OPENROAD_RUN) flow/write_def.tcl)
	klayout -zz -rd def_file=$(IMAGE_NAME).def -rd lefs_list="$(IMAGE_LEFS)" -rd image_file=$(IMAGE_NAME).png \
	  -rd width=2400 -rd height=1800 -r flow/images.py
	@test -s $(IMAGE_NAME).png && echo "image $(IMAGE_NAME).png"

clean-flow:
	rm -rf $(FLOW_DIR)/synth $(FLOORPLAN_DIR) $(SCAN_DIR) $(GPL_DIR) $(STITCH_DIR) $(PLACE_DIR) $(CHECK_DIR)

# An OpenROAD session with the flow's settings, for debugging: make run-openroad SCRIPT=file.tcl
run-openroad:
	$(OPENROAD_RUN) $(SCRIPT)

# Project test command (CI): the bench under sign-off, the model tests, the flow through
# global placement with its checks, and the early sign-off run on the stitched database
SIGNOFF_CONFIG := signoff/phobos_ll.toml
SIGNOFF_OUT := build/signoff
CI_SIGNOFF_ONLY ?= lock,design,bench,mutants,coverage

.PHONY: ci ci-bench ci-model ci-early model

ci: ci-bench ci-model ci-flow ci-early

ci-bench:
	signoff run $(SIGNOFF_CONFIG) -D flow=$(FLOW_DIR) --only $(CI_SIGNOFF_ONLY) --out $(SIGNOFF_OUT)/bench -j $(NUM_THREADS)

ci-model:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests

ci-early: $(STITCH_DB)
	signoff run $(SIGNOFF_CONFIG) -D flow=$(FLOW_DIR) --early $(STITCH_DB) --out $(SIGNOFF_OUT)/early -j $(NUM_THREADS)

# protocol models, outside CI
model:
	$(MAKE) -C model THREADS=2

# Own checks beside sign-off: scan shift, reset X, cell mix and idle power. They take the
# routed database once it exists and the placed one until then, or another by name:
# make check-scan SCAN_CHECK_DB=build/flow/stitch/stitched.odb
FINAL_DB := $(FLOW_DIR)/final/$(TOP).odb
CHECKS_OUT := build/checks
CHECK_THREADS ?= 4
CHECKS_DB ?= $(if $(wildcard $(FINAL_DB)),$(FINAL_DB),$(PLACED_DB))
SCAN_CHECK_DB ?= $(CHECKS_DB)
SCAN_CHECK_NETLIST ?=
X_CHECK_RTL_ROOT ?= .
CELLS_CHECK_DB ?= $(CHECKS_DB)
POWER_CHECK_DB ?= $(CHECKS_DB)
POWER_CHECK_NETLIST ?=
POWER_SPEF ?=
POWER_CHECK_ARGS ?=

.PHONY: check-scan check-x check-cells check-power

check-scan:
	$(call run,$(CHECKS_OUT)/scan.log,$(PYTHON) scripts/scan_shift_sim.py --db $(SCAN_CHECK_DB) --chains $(CHAINS) \
	  $(if $(SCAN_CHECK_NETLIST),--netlist $(SCAN_CHECK_NETLIST)) --out $(CHECKS_OUT)/scan --threads $(CHECK_THREADS))

check-x:
	$(call run,$(CHECKS_OUT)/reset_x.log,$(PYTHON) scripts/reset_x_sim.py --rtl-root $(X_CHECK_RTL_ROOT) --out $(CHECKS_OUT)/reset_x)

check-cells:
	$(call run,$(CHECKS_OUT)/cells.log,$(PYTHON) scripts/cell_mix.py --db $(CELLS_CHECK_DB) --out $(CHECKS_OUT)/cells)

check-power:
	$(call run,$(CHECKS_OUT)/power.log,$(PYTHON) scripts/power_ratio.py --db $(POWER_CHECK_DB) \
	  $(if $(POWER_CHECK_NETLIST),--netlist $(POWER_CHECK_NETLIST)) $(if $(POWER_SPEF),--spef $(POWER_SPEF)) \
	  --out $(CHECKS_OUT)/power --threads $(CHECK_THREADS) $(POWER_CHECK_ARGS))

# clock trees, offsets and repair
CTS_DIR := $(FLOW_DIR)/cts
CTS_TREE_DB := $(CTS_DIR)/tree.odb
CTS_DB := $(CTS_DIR)/cts.odb
CLOCK_OFFSETS := constraints/clock_offsets.csv
export CTS_DIR CTS_TREE_DB CTS_DB CLOCK_OFFSETS
export CTS_ROOT_BUFFER CTS_BRANCH_BUFFER CTS_GATE_CELL CTS_BRANCH_SIZE CTS_TILE_GRID CTS_TAP_BUFFER CTS_FINE_GATE_CELL CTS_TAP_SIZE CTS_TAP_MIN CTS_TAP_SPAN_UM CTS_LEAF_BUFFER CTS_LEAF_SPAN_UM
export CTS_BUFFERS CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_TRUNK_BUFFER CTS_MACRO_BUFFER
export CTS_MACRO_FEEDS CTS_MACRO_ROUNDS CTS_MACRO_TOLERANCE_PS CTS_SETUP_MARGIN_PS CTS_HOLD_MARGIN_PS

CTS_INPUTS := $(PLACED_DB) $(OPENROAD_COMMON) flow/cts.tcl $(SDC_FUNC) $(CLOCK_OFFSETS)
CTS_SETTINGS := MIN_ROUTING_LAYER MAX_ROUTING_LAYER CTS_ROOT_BUFFER CTS_BRANCH_BUFFER CTS_GATE_CELL CTS_BRANCH_SIZE CTS_TILE_GRID \
  CTS_TAP_BUFFER CTS_FINE_GATE_CELL CTS_TAP_SIZE CTS_TAP_MIN CTS_TAP_SPAN_UM CTS_LEAF_BUFFER CTS_LEAF_SPAN_UM CTS_BUFFERS CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_TRUNK_BUFFER \
  CTS_MACRO_BUFFER CTS_MACRO_FEEDS CTS_MACRO_ROUNDS CTS_MACRO_TOLERANCE_PS NUM_THREADS
CTS_REPAIR_INPUTS := $(CTS_TREE_DB) $(OPENROAD_COMMON) flow/cts_repair.tcl $(SDC_FUNC)
CTS_REPAIR_SETTINGS := MIN_ROUTING_LAYER MAX_ROUTING_LAYER CTS_SETUP_MARGIN_PS CTS_HOLD_MARGIN_PS NUM_THREADS

.PHONY: cts cts-tree check-clocks

cts-tree: $(CTS_TREE_DB)
cts: $(CTS_DB)

$(CTS_DIR)/tree.stamp: $(PLACED_DB) FORCE
	$(call stamp,$(CTS_INPUTS),$(CTS_SETTINGS))

$(CTS_TREE_DB): $(CTS_DIR)/tree.stamp
	$(call run,$(CTS_DIR)/tree.log,$(OPENROAD_RUN) flow/cts.tcl)

$(CTS_DIR)/stamp: $(CTS_TREE_DB) FORCE
	$(call stamp,$(CTS_REPAIR_INPUTS),$(CTS_REPAIR_SETTINGS))

$(CTS_DB): $(CTS_DIR)/stamp
	$(call run,$(CTS_DIR)/cts.log,$(OPENROAD_RUN) flow/cts_repair.tcl)

# Clock checks on a database, one openroad session a corner:
# make check-clocks CLOCK_CHECK_DB=build/flow/cts/cts.odb [CLOCK_CHECK_SPEF_ss=... CLOCK_CHECK_SPEF_ff=...]
CLOCK_CHECK_DB ?= $(CTS_DB)
CLOCK_CHECK_DIR = $(FLOW_DIR)/clocks/$(basename $(notdir $(CLOCK_CHECK_DB)))
CLOCK_CHECK_SPEF_ss ?=
CLOCK_CHECK_SPEF_ff ?=

check-clocks:
	@mkdir -p $(CLOCK_CHECK_DIR)
	$(call run,$(CLOCK_CHECK_DIR)/arrivals_ss.log,ARRIVAL_DB=$(CLOCK_CHECK_DB) ARRIVAL_CORNER=ss ARRIVAL_SPEF=$(CLOCK_CHECK_SPEF_ss) \
	  ARRIVAL_OUT=$(CLOCK_CHECK_DIR)/arrivals_ss.csv $(OPENROAD_RUN) scripts/clock_arrivals.tcl)
	$(call run,$(CLOCK_CHECK_DIR)/arrivals_ff.log,ARRIVAL_DB=$(CLOCK_CHECK_DB) ARRIVAL_CORNER=ff ARRIVAL_SPEF=$(CLOCK_CHECK_SPEF_ff) \
	  ARRIVAL_OUT=$(CLOCK_CHECK_DIR)/arrivals_ff.csv $(OPENROAD_RUN) scripts/clock_arrivals.tcl)
	$(PYTHON) scripts/check_clocks.py --ss $(CLOCK_CHECK_DIR)/arrivals_ss.csv --ff $(CLOCK_CHECK_DIR)/arrivals_ff.csv \
	  --offsets $(CLOCK_OFFSETS) | tee $(CLOCK_CHECK_DIR)/check_clocks.txt

# hold repair in scan shift, with the shift SDC alone
SHIFT_DIR := $(FLOW_DIR)/shift_hold
SHIFT_DB := $(SHIFT_DIR)/shift_hold.odb
export SHIFT_DIR SHIFT_DB SHIFT_HOLD_MARGIN_PS SHIFT_BALANCE_CELL SHIFT_BALANCE_MAX_CELLS
SHIFT_INPUTS := $(CTS_DB) $(OPENROAD_COMMON) flow/shift_hold.tcl $(SDC_SHIFT)
SHIFT_SETTINGS := MIN_ROUTING_LAYER MAX_ROUTING_LAYER SHIFT_HOLD_MARGIN_PS SHIFT_BALANCE_CELL SHIFT_BALANCE_MAX_CELLS NUM_THREADS

.PHONY: shift_hold
shift_hold: $(SHIFT_DB)

$(SHIFT_DIR)/stamp: $(CTS_DB) FORCE
	$(call stamp,$(SHIFT_INPUTS),$(SHIFT_SETTINGS))

$(SHIFT_DB): $(SHIFT_DIR)/stamp
	$(call run,$(SHIFT_DIR)/shift_hold.log,$(OPENROAD_RUN) flow/shift_hold.tcl)

# global route, with repair on its parasitics
GRT_DIR := $(FLOW_DIR)/global_route
GRT_DB := $(GRT_DIR)/global_route.odb
export GRT_DIR GRT_DB GRT_LAYER_ADJUSTMENTS GRT_CONGESTION_ITERATIONS GRT_SETUP_MARGIN_PS GRT_HOLD_MARGIN_PS
GRT_INPUTS := $(SHIFT_DB) $(OPENROAD_COMMON) flow/global_route.tcl $(SDC_FUNC)
GRT_SETTINGS := MIN_ROUTING_LAYER MAX_ROUTING_LAYER GRT_LAYER_ADJUSTMENTS GRT_CONGESTION_ITERATIONS GRT_SETUP_MARGIN_PS GRT_HOLD_MARGIN_PS NUM_THREADS

.PHONY: global_route
global_route: $(GRT_DB)

$(GRT_DIR)/stamp: $(SHIFT_DB) FORCE
	$(call stamp,$(GRT_INPUTS),$(GRT_SETTINGS))

$(GRT_DB): $(GRT_DIR)/stamp
	$(call run,$(GRT_DIR)/global_route.log,$(OPENROAD_RUN) flow/global_route.tcl)

# detailed route
DRT_DIR := $(FLOW_DIR)/route
DRT_DB := $(DRT_DIR)/route.odb
export DRT_DIR DRT_DB DRT_END_ITERATION
DRT_INPUTS := $(GRT_DB) $(OPENROAD_COMMON) flow/detail_route.tcl $(SDC_FUNC)
DRT_SETTINGS := MIN_ROUTING_LAYER MAX_ROUTING_LAYER DRT_END_ITERATION NUM_THREADS

.PHONY: route
route: $(DRT_DB)

$(DRT_DIR)/stamp: $(GRT_DB) FORCE
	$(call stamp,$(DRT_INPUTS),$(DRT_SETTINGS))

$(DRT_DB): $(DRT_DIR)/stamp
	$(call run,$(DRT_DIR)/route.log,$(OPENROAD_RUN) flow/detail_route.tcl)

# timing ECO on the routed block
ECO_DIR := $(FLOW_DIR)/eco
ECO_DB := $(ECO_DIR)/$(TOP).odb
ECO_SWAPS := $(ECO_DIR)/swaps.txt
export ECO_DIR ECO_DB ECO_SWAPS ECO_SETUP_MARGIN_PS
ECO_INPUTS := $(DRT_DB) $(OPENROAD_COMMON) flow/extraction.tcl flow/eco.tcl flow/eco_apply.tcl $(SDC_FUNC)
ECO_SETTINGS := ECO_SETUP_MARGIN_PS NUM_THREADS

.PHONY: eco
eco: $(ECO_DB)

$(ECO_DIR)/stamp: $(DRT_DB) FORCE
	$(call stamp,$(ECO_INPUTS),$(ECO_SETTINGS))

# the swaps are chosen in one session and made in another, which keeps every wire
$(ECO_DB): $(ECO_DIR)/stamp
	$(call run,$(ECO_DIR)/eco.log,$(OPENROAD_RUN) flow/eco.tcl)
	$(call run,$(ECO_DIR)/eco_apply.log,$(OPENROAD_RUN) flow/eco_apply.tcl)

# repair that adds and resizes cells, with the block routed again; the shift session
# before it lists the scan shift hold misses
ECO_REPAIR_DIR := $(FLOW_DIR)/eco_repair
ECO_REPAIR_DB := $(ECO_REPAIR_DIR)/$(TOP).odb
export ECO_REPAIR_DIR ECO_REPAIR_DB ECO_REPAIR_SKEW_CELL ECO_REPAIR_SKEW_SPARE_PS ECO_REPAIR_SLEW_MARGIN_PCT ECO_REPAIR_SETUP_MARGIN_PS ECO_REPAIR_HOLD_MARGIN_PS
export ECO_REPAIR_SHIFT_CELL ECO_REPAIR_SHIFT_MARGIN_PS ECO_REPAIR_SHIFT_MAX_CELLS ECO_REPAIR_FEED_GAIN_PS
ECO_REPAIR_INPUTS := $(ECO_DB) $(OPENROAD_COMMON) flow/extraction.tcl flow/offsets.tcl flow/eco_shift.tcl flow/eco_repair.tcl $(SDC_FUNC) $(SDC_SHIFT) $(CLOCK_OFFSETS)
ECO_REPAIR_SETTINGS := MIN_ROUTING_LAYER MAX_ROUTING_LAYER DRT_END_ITERATION CTS_MACRO_FEEDS CTS_BUFFERS ECO_REPAIR_SLEW_MARGIN_PCT ECO_REPAIR_SETUP_MARGIN_PS \
  ECO_REPAIR_HOLD_MARGIN_PS ECO_REPAIR_SKEW_CELL ECO_REPAIR_SKEW_SPARE_PS ECO_REPAIR_SHIFT_CELL ECO_REPAIR_SHIFT_MARGIN_PS ECO_REPAIR_SHIFT_MAX_CELLS ECO_REPAIR_FEED_GAIN_PS NUM_THREADS

.PHONY: eco_repair
eco_repair: $(ECO_REPAIR_DB)

$(ECO_REPAIR_DIR)/stamp: $(ECO_DB) FORCE
	$(call stamp,$(ECO_REPAIR_INPUTS),$(ECO_REPAIR_SETTINGS))

$(ECO_REPAIR_DB): $(ECO_REPAIR_DIR)/stamp
	$(call run,$(ECO_REPAIR_DIR)/eco_shift.log,$(OPENROAD_RUN) flow/eco_shift.tcl)
	$(call run,$(ECO_REPAIR_DIR)/eco_repair.log,$(OPENROAD_RUN) flow/eco_repair.tcl)

# threshold swaps once more on the repaired block's new routing, func and shift hold
# swaps included
ECO_SWAP_DIR := $(FLOW_DIR)/eco_swap
ECO_SWAP_DB := $(ECO_SWAP_DIR)/$(TOP).odb
export ECO_SWAP_DIR ECO_SWAP_DB ECO_SWAP_SHIFT_MARGIN_PS OFFSET_SETUP_ROOM_PS
ECO_SWAP_INPUTS := $(ECO_REPAIR_DB) $(OPENROAD_COMMON) flow/extraction.tcl flow/offsets.tcl flow/eco.tcl flow/eco_apply.tcl flow/eco_swap.tcl $(SDC_FUNC) $(SDC_SHIFT) $(CLOCK_OFFSETS)
ECO_SWAP_SETTINGS := ECO_SETUP_MARGIN_PS ECO_SWAP_SHIFT_MARGIN_PS OFFSET_SETUP_ROOM_PS NUM_THREADS

.PHONY: eco_swap
eco_swap: $(ECO_SWAP_DB)

$(ECO_SWAP_DIR)/stamp: $(ECO_REPAIR_DB) FORCE
	$(call stamp,$(ECO_SWAP_INPUTS),$(ECO_SWAP_SETTINGS))

$(ECO_SWAP_DB): $(ECO_SWAP_DIR)/stamp
	$(call run,$(ECO_SWAP_DIR)/eco_shift.log,ECO_SWAP_STEP=shift $(OPENROAD_RUN) flow/eco_swap.tcl)
	$(call run,$(ECO_SWAP_DIR)/eco.log,ECO_SWAP_STEP=choose $(OPENROAD_RUN) flow/eco_swap.tcl)
	$(call run,$(ECO_SWAP_DIR)/eco_apply.log,ECO_SWAP_STEP=apply $(OPENROAD_RUN) flow/eco_swap.tcl)
	$(call run,$(ECO_SWAP_DIR)/eco_check.log,ECO_SWAP_STEP=check $(OPENROAD_RUN) flow/eco_swap.tcl)

# fill, extraction, final views and GDS
FINAL_DIR := $(FLOW_DIR)/final
FINAL_ODB := $(FINAL_DIR)/$(TOP).odb
FINAL_DEF := $(FINAL_DIR)/$(TOP).def
FINAL_VERILOG := $(FINAL_DIR)/$(TOP).v
FINAL_SPEF := $(FINAL_DIR)/$(TOP).spef
FINAL_GDS := $(FINAL_DIR)/$(TOP).gds
FINAL_LYT := $(FINAL_DIR)/$(TOP).lyt
export FINAL_DIR FINAL_ODB FINAL_DEF FINAL_VERILOG FINAL_SPEF FILL_CELLS FINAL_REMOVE_CELLS
FINAL_INPUTS := $(ECO_SWAP_DB) $(OPENROAD_COMMON) flow/extraction.tcl flow/final.tcl $(SDC_FUNC)
FINAL_SETTINGS := FILL_CELLS FINAL_REMOVE_CELLS NUM_THREADS
GDS_LEFS = $(IMAGE_LEFS)
GDS_CELLS = $(foreach vt,$(subst VT,,$(SYNTH_VT)),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT_TEMPLATE = $(PLATFORM_DIR)/KLayout/asap7.lyt
ORFS_UTIL = $(PLATFORM_DIR)/../../util

.PHONY: final
final: $(FINAL_GDS)

$(FINAL_DIR)/stamp: $(ECO_SWAP_DB) FORCE
	$(call stamp,$(FINAL_INPUTS),$(FINAL_SETTINGS))

$(FINAL_ODB) $(FINAL_DEF) $(FINAL_VERILOG) &: $(FINAL_DIR)/stamp
	$(call run,$(FINAL_DIR)/final.log,$(OPENROAD_RUN) flow/final.tcl)

# The technology file names its LEFs relative to the DEF's folder, or the GDS loses its
# vias. The macros have no GDS and stay empty cells (GDS_ALLOW_EMPTY).
$(FINAL_GDS): $(FINAL_DEF)
	$(PYTHON) $(ORFS_UTIL)/generate_klayout_tech.py --template $(KLAYOUT_TEMPLATE) --output $(FINAL_LYT) \
	  --lef-files $(GDS_LEFS) --reference-dir $(FINAL_DIR)
	$(call run,$(FINAL_DIR)/gds.log,GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(TOP) -rd in_def=$(FINAL_DEF) \
	  -rd in_files="$(GDS_CELLS)" -rd seal_file= -rd out_file=$(FINAL_GDS) -rd tech_file=$(FINAL_LYT) -rd layer_map= \
	  -r $(ORFS_UTIL)/def2stream.py)
	@! grep -q '^\[ERROR\]' $(FINAL_DIR)/gds.log

# Hand-off views for chip integration: GDS, LEF, both modes' SDC as the routed block
# resolves them, a Liberty timing view and its reference arrivals for each corner (one
# session a corner, after the SDC), the netlist, SPEF and the clock offset table
HANDOFF_DIR := $(FLOW_DIR)/handoff
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
export HANDOFF_DIR FINAL_ODB

.PHONY: handoff
handoff: $(FINAL_GDS) $(FINAL_ODB)
	@mkdir -p $(HANDOFF_DIR)
	$(call run,$(HANDOFF_DIR)/abstract.log,$(OPENROAD_RUN) flow/handoff_abstract.tcl)
	@for mode in $(HANDOFF_MODES); do \
	  HANDOFF_MODE=$$mode $(OPENROAD_RUN) flow/handoff_sdc.tcl > $(HANDOFF_DIR)/sdc_$$mode.log 2>&1 \
	    || { tail -20 $(HANDOFF_DIR)/sdc_$$mode.log; exit 1; }; \
	  test -s $(HANDOFF_DIR)/$(TOP).$$mode.sdc; \
	done
	@for corner in $(HANDOFF_CORNERS); do \
	  HANDOFF_CORNER=$$corner $(OPENROAD_RUN) flow/handoff_view.tcl > $(HANDOFF_DIR)/view_$$corner.log 2>&1 \
	    || { tail -20 $(HANDOFF_DIR)/view_$$corner.log; exit 1; }; \
	  test -s $(HANDOFF_DIR)/$(TOP)_$$corner.lib && test -s $(HANDOFF_DIR)/$(TOP)_$${corner}_clocks.csv; \
	done
	cp $(FINAL_GDS) $(FINAL_VERILOG) $(FINAL_SPEF) $(CLOCK_OFFSETS) $(HANDOFF_DIR)/
	@ls -l $(HANDOFF_DIR)

# Checks on the hand-off set: the LEF against the GDS and the database, each SDC read
# back in a plain OpenSTA session, and the views at SS and FF against the flat netlist.
# Each runs even if an earlier one fails, and the target fails if any of them did.
HANDOFF_CHECK_DIR := $(FLOW_DIR)/handoff_checks
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))

.PHONY: check-handoff
check-handoff:
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@status=0; \
	$(KLAYOUT_PYTHON) scripts/check_lef.py --lef $(HANDOFF_DIR)/$(TOP).lef --gds $(FINAL_GDS) --db $(FINAL_ODB) \
	  --lyt $(FINAL_LYT) --self-test 2>&1 | tee $(HANDOFF_CHECK_DIR)/lef.log || status=1; \
	for mode in $(HANDOFF_MODES); do \
	  CHECK_SDC=$(HANDOFF_DIR)/$(TOP).$$mode.sdc CHECK_NETLIST=$(FINAL_VERILOG) CHECK_SPEF=$(FINAL_SPEF) \
	    sta -no_init -no_splash -exit scripts/check_handoff_sdc.tcl > $(HANDOFF_CHECK_DIR)/sdc_$$mode.log 2>&1 \
	    || { tail -5 $(HANDOFF_CHECK_DIR)/sdc_$$mode.log; status=1; }; \
	  grep -h '^SDC READ BACK' $(HANDOFF_CHECK_DIR)/sdc_$$mode.log || true; \
	done; \
	$(PYTHON) scripts/check_views.py --limits signoff/phobos_ll.limits.toml --allow $(SIGNOFF_CONFIG) \
	  --netlist $(FINAL_VERILOG) --spef $(FINAL_SPEF) --handoff $(HANDOFF_DIR) --out $(HANDOFF_CHECK_DIR)/views \
	  2>&1 | tee $(HANDOFF_CHECK_DIR)/views.log || status=1; \
	exit $$status

# The offset table document from the routed arrivals of make check-clocks on the final
# database: make offset-doc OFFSET_RUN="the fourth route at abc1234"
OFFSET_DOC_DIR := $(FLOW_DIR)/offsets
OFFSET_ARRIVALS := $(FLOW_DIR)/clocks/$(TOP)
OFFSET_RUN ?=

.PHONY: offset-doc
offset-doc: $(FINAL_ODB)
	@test -n "$(OFFSET_RUN)" || { echo "OFFSET_RUN must name the run, as the document will"; exit 1; }
	@mkdir -p $(OFFSET_DOC_DIR)
	$(call run,$(OFFSET_DOC_DIR)/paths.log,OFFSET_DB=$(FINAL_ODB) OFFSET_SPEF=$(FINAL_SPEF) \
	  OFFSET_OUT=$(OFFSET_DOC_DIR)/paths_ss.csv $(OPENROAD_RUN) scripts/offset_paths.tcl)
	$(PYTHON) scripts/offset_table.py --offsets $(CLOCK_OFFSETS) --ss $(OFFSET_ARRIVALS)/arrivals_ss.csv \
	  --ff $(OFFSET_ARRIVALS)/arrivals_ff.csv --paths $(OFFSET_DOC_DIR)/paths_ss.csv --run "$(OFFSET_RUN)" \
	  --out doc/clock_offsets.rst

# Full build and sign-off: every result from a clean checkout to GDS, then the sign-off
# command and the project's own checks. It took 3 h 45 min at 8 threads on the seventh
# route and runs outside CI. Each step runs even if an earlier one fails, and the target
# fails if any of them did. SIGNOFF_FLAGS passes --record or --release to the sign-off
# run. Sign-off takes only one of the two in a run, since a release run compares its
# figures with the record.
.PHONY: signoff
signoff: final
	@status=0; \
	$(MAKE) handoff || status=1; \
	$(MAKE) check-handoff || status=1; \
	signoff run $(SIGNOFF_CONFIG) -D flow=$(FLOW_DIR) --out $(SIGNOFF_OUT)/full -j $(NUM_THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) check-clocks CLOCK_CHECK_DB=$(FINAL_ODB) CLOCK_CHECK_SPEF_ss=$(FINAL_SPEF) CLOCK_CHECK_SPEF_ff=$(FINAL_SPEF) || status=1; \
	$(MAKE) check-cells CELLS_CHECK_DB=$(FINAL_ODB) || status=1; \
	$(MAKE) check-scan SCAN_CHECK_DB=$(FINAL_ODB) || status=1; \
	$(MAKE) check-x || status=1; \
	$(MAKE) check-power POWER_CHECK_DB=$(FINAL_ODB) POWER_SPEF=$(FINAL_SPEF) || status=1; \
	exit $$status
