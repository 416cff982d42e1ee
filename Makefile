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

# CONTENT STAMPS
# A stage's output depends on its stamp alone, and the stamp's check runs on every make.
# The check compares the hashes of the stage's inputs with those its output was built
# from, and dates the stamp so that make reruns the stage exactly when they differ.
# Upstream stages enter by their stamps, so a change reruns every later stage.
STAMP = scripts/stamp.py
stamp_check = @$(STAMP) check $@ --outputs $(1) --inputs $(filter-out FORCE,$^) --variables $(2)
stamp_done = @$(STAMP) done $<
KIT_INPUTS = $(addprefix $(KIT)/,lib/NLDM lef openRoad setRC.tcl rcx_patterns.rules) \
  $(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
ROUTE_VARIABLES = NUM_CORES=$(NUM_CORES)
GDS_INPUTS = $(KIT_GDS) $(KIT)/KLayout/asap7.lyt $(addprefix $(FLOW_HOME)/util/,generate_klayout_tech.py def2stream.py)

.PHONY: FORCE
FORCE:

.PHONY: help
help:
	@echo "tile: tile-synth tile-floorplan tile-gpl tile-place tile-cts tile-route tile-final tile-views tile-clean"
	@echo "top:  top-synth top-floorplan top-power top-gpl top-place top-cts top-grt top-hold top-route top-eco top-final top-clean"
	@echo "hand-off: handoff (views of the routed top into HANDOFF_DIR, read back)"
	@echo "own checks: xcheck scan-shift scan-area-checks flat-timing idle-power; all of it: signoff"
	@echo "proof: formal (no staging write at or right after a fill register load)"
	@echo "stamps for a build folder made without them: adopt-stamps ADOPT=\"targets\""

# LEVELS
include flow/sbc_tile/rules.mk
-include flow/falcon_sbc/rules.mk

# OWN CHECKS
include flow/checks_scan.mk
include flow/checks_timing.mk

# Four-state run of the RTL and a shift through the tile's chain on its placed netlist.
.PHONY: xcheck scan-shift
xcheck:
	scripts/xcheck.sh

scan-shift: $(BUILD_ROOT)/sbc_tile/3_gpl.odb
	DATABASE=$< scripts/scan_shift.sh

# PROOF
# The two-cycle paths of the fill register into the core rest on this proof.
# FORMAL_RTL selects the RTL tree, such as a copy with a fault that the proof must find.
FORMAL_RTL ?= $(CURDIR)/rtl
FORMAL_BUILD ?= $(BUILD_ROOT)/formal
.PHONY: formal
formal:
	mkdir -p $(FORMAL_BUILD)
	FORMAL_RTL=$(FORMAL_RTL) sby -f -j 2 --prefix $(FORMAL_BUILD)/staging_write formal/staging_write.sby 2>&1 \
	  | tee $(FORMAL_BUILD)/staging_write.log | grep -E "summary:|DONE|failed"

# ADOPTING A BUILD FOLDER
# A folder built before the stamps existed has outputs without stamps, so every stage
# would run again. For outputs that are known to match the checkout, this writes the
# stamps of each stage on the way to ADOPT whose outputs exist. A stage without its
# outputs fails and stops its own branch there.
ADOPT ?= tile-final tile-views top-final
.PHONY: adopt-stamps
adopt-stamps:
	$(MAKE) -k STAMP_ADOPT=1 $(ADOPT)

# SIGN-OFF
# Both levels to GDS, the command on each level (the tile first, since the top's levels
# check reads the tile's run), then the project's own checks on the routed databases.
.PHONY: signoff
signoff:
	$(MAKE) tile-final tile-views
	signoff run signoff/sbc_tile.toml -j $(NUM_CORES)
	$(MAKE) top-final handoff
	signoff run signoff/falcon_sbc.toml -j $(NUM_CORES)
	$(MAKE) formal xcheck scan-shift scan-area-checks flat-timing idle-power \
	  CHECK_TILE_DB=$(TILE_BUILD)/final.odb CHECK_TOP_DB=$(TOP_BUILD)/final.odb
