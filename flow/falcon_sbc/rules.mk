TOP_BUILD ?= $(BUILD_ROOT)/falcon_sbc
TOP_SETUP ?= flow/falcon_sbc/setup.tcl
TOP_RTL ?= $(sort $(wildcard rtl/top/*.sv))
TOP_ENV = DESIGN_SETUP=$(TOP_SETUP) DESIGN_BUILD=$(TOP_BUILD) RTL_FILES="$(TOP_RTL)" \
  TILE_LEF=$(TILE_LEF) TILE_LIB_SLOW=$(TILE_LIB_SLOW) TILE_LIB_FAST=$(TILE_LIB_FAST)
TOP_TILE = $(TILE_LEF) $(TILE_LIB_SLOW) $(TILE_LIB_FAST)
TOP_SCRIPTS = $(COMMON_SCRIPTS) $(TOP_SETUP) flow/falcon_sbc/views.tcl constraints/falcon_sbc.func.sdc
TOP_LEFS = $(KIT_LEFS) $(KIT)/lef/fakeram7_64x256.lef $(KIT)/lef/fakeregfile_128x64.lef $(abspath $(TILE_LEF))

.PHONY: top-synth top-floorplan top-power top-gpl top-place top-report top-clean

top-synth: $(TOP_BUILD)/1_synth.v
top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-power: $(TOP_BUILD)/3_power.odb
top-gpl: $(TOP_BUILD)/4_1_global.odb
top-place: $(TOP_BUILD)/4_place.odb
top-report: $(TOP_BUILD)/reports/summary.txt $(TOP_BUILD)/falcon_sbc.png

# SYNTHESIS
# The tiles and macros are black boxes, read from their Liberty views.
$(TOP_BUILD)/1_synth.v: $(TOP_RTL) $(SYNTH_SCRIPTS) $(TOP_SETUP) $(TILE_LIB_SLOW)
	$(call run,$(TOP_ENV) yosys -c flow/common/synth.tcl,$(TOP_BUILD)/logs/1_synth.log)

# FLOORPLAN AND GRID
$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/1_synth.v $(TOP_SCRIPTS) $(TOP_TILE) $(addprefix flow/falcon_sbc/,floorplan.tcl pins.tcl)
	$(call run,$(TOP_ENV) $(OPENROAD) flow/falcon_sbc/floorplan.tcl,$(TOP_BUILD)/logs/2_floorplan.log)

$(TOP_BUILD)/3_power.odb $(TOP_BUILD)/power_sources.toml &: $(TOP_BUILD)/2_floorplan.odb $(TOP_SCRIPTS) flow/falcon_sbc/power.tcl
	$(call run,$(TOP_ENV) $(OPENROAD) flow/falcon_sbc/power.tcl,$(TOP_BUILD)/logs/3_power.log)

# PLACEMENT
# The shift constraints are read against the placed netlist, so that a name in them
# that matches nothing stops the flow.
$(TOP_BUILD)/4_1_global.odb: $(TOP_BUILD)/3_power.odb $(TOP_SCRIPTS) $(addprefix flow/falcon_sbc/,place.tcl pins.tcl channels.tcl chains.tcl modes.tcl) constraints/falcon_sbc.shift.sdc
	$(call run,$(TOP_ENV) $(OPENROAD) flow/falcon_sbc/place.tcl,$(TOP_BUILD)/logs/4_1_global.log)
	$(call run,$(TOP_ENV) MODE_SDC=constraints/falcon_sbc.shift.sdc $(OPENROAD) flow/falcon_sbc/modes.tcl,$(TOP_BUILD)/logs/4_1_shift.log)

$(TOP_BUILD)/4_place.odb: $(TOP_BUILD)/4_1_global.odb $(TOP_SCRIPTS) flow/falcon_sbc/repair.tcl
	$(call run,$(TOP_ENV) $(OPENROAD) flow/falcon_sbc/repair.tcl,$(TOP_BUILD)/logs/4_place.log)

# REPORT
$(TOP_BUILD)/reports/summary.txt $(TOP_BUILD)/4_place.def &: $(TOP_BUILD)/4_place.odb $(TOP_SCRIPTS) flow/falcon_sbc/report.tcl
	$(call run,$(TOP_ENV) $(OPENROAD) flow/falcon_sbc/report.tcl,$(TOP_BUILD)/logs/5_report.log)
	cat $(TOP_BUILD)/reports/summary.txt

$(TOP_BUILD)/falcon_sbc.png: $(TOP_BUILD)/4_place.def flow/common/picture.py
	LEFS="$(TOP_LEFS)" DEF=$< PNG=$@ WIDTH=700 HEIGHT=700 klayout -zz -r flow/common/picture.py

top-clean:
	rm -rf $(TOP_BUILD)
