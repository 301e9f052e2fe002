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
