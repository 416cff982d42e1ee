TILE_BUILD ?= $(BUILD_ROOT)/sbc_tile
TILE_SETUP ?= flow/sbc_tile/setup.tcl
TILE_RTL ?= $(sort $(wildcard rtl/tile/*.sv)) rtl/top/sbc_clock_gate.sv
TILE_ENV = DESIGN_SETUP=$(TILE_SETUP) DESIGN_BUILD=$(TILE_BUILD) RTL_FILES="$(TILE_RTL)"
TILE_SCRIPTS = $(COMMON_SCRIPTS) $(TILE_SETUP) constraints/sbc_tile.func.sdc
TILE_MODES = constraints/sbc_tile.shift.sdc

# VIEWS FOR THE TOP
TILE_LEF = $(TILE_BUILD)/sbc_tile.lef
TILE_LIB_SLOW = $(TILE_BUILD)/sbc_tile_SS.lib
TILE_LIB_FAST = $(TILE_BUILD)/sbc_tile_FF.lib
TILE_LIB_TYPICAL = $(TILE_BUILD)/sbc_tile_TT.lib

.PHONY: tile-synth tile-floorplan tile-gpl tile-place tile-report tile-abstract tile-clean

tile-synth: $(TILE_BUILD)/1_synth.v
tile-floorplan: $(TILE_BUILD)/2_floorplan.odb
tile-gpl: $(TILE_BUILD)/3_gpl.odb
tile-place: $(TILE_BUILD)/4_place.odb
tile-report: $(TILE_BUILD)/reports/summary.txt $(TILE_BUILD)/sbc_tile.png
tile-abstract: $(TILE_LEF) $(TILE_LIB_SLOW) $(TILE_LIB_TYPICAL) $(TILE_LIB_FAST)

# SYNTHESIS
$(TILE_BUILD)/1_synth.v: $(TILE_RTL) $(SYNTH_SCRIPTS) $(TILE_SETUP)
	$(call run,$(TILE_ENV) yosys -c flow/common/synth.tcl,$(TILE_BUILD)/logs/1_synth.log)

# FLOORPLAN
$(TILE_BUILD)/2_floorplan.odb: $(TILE_BUILD)/1_synth.v $(TILE_SCRIPTS) $(addprefix flow/sbc_tile/,floorplan.tcl pins.tcl power.tcl)
	$(call run,$(TILE_ENV) $(OPENROAD) flow/sbc_tile/floorplan.tcl,$(TILE_BUILD)/logs/2_floorplan.log)

# PLACEMENT
# Global placement ends with the checks that CI relies on, and the other
# modes' constraints are read against its netlist.
$(TILE_BUILD)/3_gpl.odb: $(TILE_BUILD)/2_floorplan.odb $(TILE_SCRIPTS) $(TILE_MODES) flow/common/gpl.tcl flow/common/modes.tcl flow/sbc_tile/chains.tcl
	$(call run,$(TILE_ENV) $(OPENROAD) flow/common/gpl.tcl,$(TILE_BUILD)/logs/3_gpl.log)
	$(foreach sdc,$(TILE_MODES),$(call run,$(TILE_ENV) MODE_SDC=$(sdc) $(OPENROAD) flow/common/modes.tcl,$(TILE_BUILD)/logs/3_modes_$(notdir $(sdc)).log);)

$(TILE_BUILD)/4_place.odb: $(TILE_BUILD)/3_gpl.odb $(TILE_SCRIPTS) flow/common/place.tcl
	$(call run,$(TILE_ENV) $(OPENROAD) flow/common/place.tcl,$(TILE_BUILD)/logs/4_place.log)

# REPORT
$(TILE_BUILD)/reports/summary.txt $(TILE_BUILD)/4_place.def &: $(TILE_BUILD)/4_place.odb flow/common/report.tcl
	$(call run,$(TILE_ENV) $(OPENROAD) flow/common/report.tcl,$(TILE_BUILD)/logs/5_report.log)
	cat $(TILE_BUILD)/reports/summary.txt

$(TILE_BUILD)/sbc_tile.png: $(TILE_BUILD)/4_place.def flow/common/picture.py
	LEFS="$(KIT_LEFS)" DEF=$< PNG=$@ klayout -zz -r flow/common/picture.py

# ABSTRACT
# One session a corner; the slow one also writes the LEF.
$(TILE_BUILD)/sbc_tile_%.lib: $(TILE_BUILD)/4_place.odb flow/common/abstract.tcl flow/sbc_tile/abstract.sdc
	$(call run,$(TILE_ENV) CORNER=$* ABSTRACT_STAGE=4_place $(OPENROAD) flow/common/abstract.tcl,$(TILE_BUILD)/logs/6_abstract_$*.log)

$(TILE_LEF): $(TILE_LIB_SLOW)

tile-clean:
	rm -rf $(TILE_BUILD)
