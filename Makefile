SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

NUM_CORES ?= 4
BUILD_ROOT ?= build
export NUM_CORES

OPENROAD = openroad -no_init -exit -threads $(NUM_CORES)
KIT = $(FLOW_HOME)/platforms/asap7
KIT_LEFS = $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach flavour,L R SL,$(KIT)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
COMMON_SCRIPTS = flow/common/kit.tcl flow/common/flow.tcl flow/common/scan.tcl flow/common/checks.tcl
SYNTH_SCRIPTS = flow/common/kit.tcl flow/common/synth.tcl flow/common/abc.script

# A step writes its log and shows the end of it only when it fails.
run = mkdir -p $(dir $(2)) && $(1) > $(2) 2>&1 || { tail -40 $(2); exit 1; }

.PHONY: help
help:
	@echo "tile-synth tile-floorplan tile-gpl tile-place tile-report tile-abstract tile-clean"

# LEVELS
include flow/sbc_tile/rules.mk
-include flow/falcon_sbc/rules.mk

# OWN CHECKS
# Four-state run of the RTL and a shift through the tile's chain on its placed netlist.
.PHONY: xcheck scan-shift
xcheck:
	scripts/xcheck.sh

scan-shift: $(BUILD_ROOT)/sbc_tile/3_gpl.odb
	DATABASE=$< scripts/scan_shift.sh
