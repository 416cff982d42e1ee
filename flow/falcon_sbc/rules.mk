TOP_BUILD ?= $(BUILD_ROOT)/falcon_sbc
TOP_SETUP ?= flow/falcon_sbc/setup.tcl
TOP_RTL ?= $(sort $(wildcard rtl/top/*.sv))
TOP_ENV = DESIGN_SETUP=$(TOP_SETUP) DESIGN_BUILD=$(TOP_BUILD) RTL_FILES="$(TOP_RTL)" \
  TILE_LEF=$(TILE_LEF) TILE_LIB_SLOW=$(TILE_LIB_SLOW) TILE_LIB_FAST=$(TILE_LIB_FAST)
TOP_TILE = $(TILE_LEF) $(TILE_LIB_SLOW) $(TILE_LIB_FAST)
TOP_SCRIPTS = $(COMMON_SCRIPTS) $(TOP_SETUP) flow/falcon_sbc/views.tcl constraints/falcon_sbc.func.sdc
TOP_LEFS = $(KIT_LEFS) $(KIT)/lef/fakeram7_64x256.lef $(KIT)/lef/fakeregfile_128x64.lef $(abspath $(TILE_LEF))
TOP_BACKEND = $(TOP_SCRIPTS) $(TILE_LIB_FAST) flow/common/backend.tcl $(addprefix flow/falcon_sbc/,array.tcl clock.tcl)
TILE_GDS ?= $(TILE_BUILD)/final.gds
TOP_GDS_ALLOW_EMPTY ?= fake.*

.PHONY: top-synth top-floorplan top-power top-gpl top-place top-report top-clean
.PHONY: top-cts top-grt top-hold top-route top-eco top-touchup top-final

top-synth: $(TOP_BUILD)/1_synth.v
top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-power: $(TOP_BUILD)/3_power.odb
top-gpl: $(TOP_BUILD)/4_1_global.odb
top-place: $(TOP_BUILD)/4_place.odb
top-report: $(TOP_BUILD)/reports/summary.txt $(TOP_BUILD)/falcon_sbc.png
top-cts: $(TOP_BUILD)/5_cts.odb
top-grt: $(TOP_BUILD)/6_1_grt.odb
top-hold: $(TOP_BUILD)/6_2_hold.odb
top-route: $(TOP_BUILD)/6_route.odb
top-eco: $(TOP_BUILD)/6_3_eco.odb
top-touchup: $(TOP_BUILD)/6_5_touchup.odb
top-final: $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.gds

# SYNTHESIS
# The tiles and macros are black boxes, read from their Liberty views.
$(TOP_BUILD)/1_synth.stamp: $(TOP_RTL) $(SYNTH_SCRIPTS) $(TOP_SETUP) $(TILE_LIB_SLOW) $(KIT_INPUTS) FORCE
	$(call stamp_check,$(TOP_BUILD)/1_synth.v)

$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/1_synth.stamp
	$(call run,$(TOP_ENV) yosys -c flow/common/synth.tcl,$(TOP_BUILD)/logs/1_synth.log)
	$(stamp_done)

# FLOORPLAN AND GRID
$(TOP_BUILD)/2_floorplan.stamp: $(TOP_BUILD)/1_synth.stamp $(TOP_SCRIPTS) $(TOP_TILE) $(addprefix flow/falcon_sbc/,floorplan.tcl pins.tcl) FORCE | $(TOP_BUILD)/1_synth.v
	$(call stamp_check,$(TOP_BUILD)/2_floorplan.odb)

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/2_floorplan.stamp
	$(call run,$(TOP_ENV) $(OPENROAD) flow/falcon_sbc/floorplan.tcl,$(TOP_BUILD)/logs/2_floorplan.log)
	$(stamp_done)

$(TOP_BUILD)/3_power.stamp: $(TOP_BUILD)/2_floorplan.stamp $(TOP_SCRIPTS) flow/falcon_sbc/power.tcl flow/falcon_sbc/rails.tcl FORCE | $(TOP_BUILD)/2_floorplan.odb
	$(call stamp_check,$(TOP_BUILD)/3_power.odb $(TOP_BUILD)/power_sources.toml)

$(TOP_BUILD)/3_power.odb $(TOP_BUILD)/power_sources.toml &: $(TOP_BUILD)/3_power.stamp
	$(call run,$(TOP_ENV) $(OPENROAD) flow/falcon_sbc/power.tcl,$(TOP_BUILD)/logs/3_power.log)
	$(stamp_done)

# PLACEMENT
# The shift constraints are read against the placed netlist, so that a name in them
# that matches nothing stops the flow.
$(TOP_BUILD)/4_1_global.stamp: $(TOP_BUILD)/3_power.stamp $(TOP_SCRIPTS) $(addprefix flow/falcon_sbc/,place.tcl pins.tcl chains.tcl modes.tcl) constraints/falcon_sbc.shift.sdc FORCE | $(TOP_BUILD)/3_power.odb
	$(call stamp_check,$(TOP_BUILD)/4_1_global.odb)

$(TOP_BUILD)/4_1_global.odb: $(TOP_BUILD)/4_1_global.stamp
	$(call run,$(TOP_ENV) $(OPENROAD) flow/falcon_sbc/place.tcl,$(TOP_BUILD)/logs/4_1_global.log)
	$(call run,$(TOP_ENV) MODE_SDC=constraints/falcon_sbc.shift.sdc $(OPENROAD) flow/falcon_sbc/modes.tcl,$(TOP_BUILD)/logs/4_1_shift.log)
	$(stamp_done)

$(TOP_BUILD)/4_place.stamp: $(TOP_BUILD)/4_1_global.stamp $(TOP_SCRIPTS) flow/falcon_sbc/repair.tcl FORCE | $(TOP_BUILD)/4_1_global.odb
	$(call stamp_check,$(TOP_BUILD)/4_place.odb)

$(TOP_BUILD)/4_place.odb: $(TOP_BUILD)/4_place.stamp
	$(call run,$(TOP_ENV) $(OPENROAD) flow/falcon_sbc/repair.tcl,$(TOP_BUILD)/logs/4_place.log)
	$(stamp_done)

# REPORT
$(TOP_BUILD)/5_report.stamp: $(TOP_BUILD)/4_place.stamp $(TOP_SCRIPTS) flow/falcon_sbc/report.tcl FORCE | $(TOP_BUILD)/4_place.odb
	$(call stamp_check,$(TOP_BUILD)/reports/summary.txt $(TOP_BUILD)/4_place.def)

$(TOP_BUILD)/reports/summary.txt $(TOP_BUILD)/4_place.def &: $(TOP_BUILD)/5_report.stamp
	$(call run,$(TOP_ENV) $(OPENROAD) flow/falcon_sbc/report.tcl,$(TOP_BUILD)/logs/5_report.log)
	cat $(TOP_BUILD)/reports/summary.txt
	$(stamp_done)

$(TOP_BUILD)/5_picture.stamp: $(TOP_BUILD)/5_report.stamp $(TILE_LEF) flow/common/picture.py FORCE | $(TOP_BUILD)/4_place.def
	$(call stamp_check,$(TOP_BUILD)/falcon_sbc.png)

$(TOP_BUILD)/falcon_sbc.png: $(TOP_BUILD)/5_picture.stamp
	LEFS="$(TOP_LEFS)" DEF=$(TOP_BUILD)/4_place.def PNG=$@ WIDTH=700 HEIGHT=700 klayout -zz -r flow/common/picture.py
	$(stamp_done)

# CLOCK TREE
$(TOP_BUILD)/5_cts.stamp: $(TOP_BUILD)/4_place.stamp $(TOP_BACKEND) flow/falcon_sbc/cts.tcl FORCE | $(TOP_BUILD)/4_place.odb
	$(call stamp_check,$(TOP_BUILD)/5_cts.odb)

$(TOP_BUILD)/5_cts.odb: $(TOP_BUILD)/5_cts.stamp
	$(call run,$(TOP_ENV) $(OPENROAD) flow/falcon_sbc/cts.tcl,$(TOP_BUILD)/logs/5_cts.log)
	cat $(TOP_BUILD)/reports/5_cts.summary $(TOP_BUILD)/reports/5_clock.rpt
	$(stamp_done)

# ROUTING
# Global routing is a stage of its own, so that its congestion and timing can be judged
# before the long detailed route.
$(TOP_BUILD)/6_1_grt.stamp: $(TOP_BUILD)/5_cts.stamp $(TOP_BACKEND) flow/falcon_sbc/grt.tcl FORCE | $(TOP_BUILD)/5_cts.odb
	$(call stamp_check,$(TOP_BUILD)/6_1_grt.odb)

$(TOP_BUILD)/6_1_grt.odb: $(TOP_BUILD)/6_1_grt.stamp
	$(call run,$(TOP_ENV) $(OPENROAD) flow/falcon_sbc/grt.tcl,$(TOP_BUILD)/logs/6_1_grt.log)
	cat $(TOP_BUILD)/reports/6_grt.summary
	$(stamp_done)

$(TOP_BUILD)/6_2_hold.stamp: $(TOP_BUILD)/6_1_grt.stamp $(TOP_BACKEND) flow/falcon_sbc/hold.tcl FORCE | $(TOP_BUILD)/6_1_grt.odb
	$(call stamp_check,$(TOP_BUILD)/6_2_hold.odb)

$(TOP_BUILD)/6_2_hold.odb: $(TOP_BUILD)/6_2_hold.stamp
	$(call run,$(TOP_ENV) $(OPENROAD) flow/falcon_sbc/hold.tcl,$(TOP_BUILD)/logs/6_2_hold.log)
	cat $(TOP_BUILD)/reports/6_2_hold.summary
	$(stamp_done)

$(TOP_BUILD)/6_route.stamp: $(TOP_BUILD)/6_2_hold.stamp $(TOP_BACKEND) flow/falcon_sbc/route.tcl FORCE | $(TOP_BUILD)/6_2_hold.odb
	$(call stamp_check,$(TOP_BUILD)/6_route.odb,$(ROUTE_VARIABLES))

$(TOP_BUILD)/6_route.odb: $(TOP_BUILD)/6_route.stamp
	$(call run,$(TOP_ENV) $(OPENROAD) flow/falcon_sbc/route.tcl,$(TOP_BUILD)/logs/6_route.log)
	$(stamp_done)

# The last repairs on extracted wires, routed as an ECO on the routed database
$(TOP_BUILD)/6_3_eco.stamp: $(TOP_BUILD)/6_route.stamp $(TOP_BACKEND) flow/falcon_sbc/eco.tcl flow/falcon_sbc/clock_siblings.tcl flow/falcon_sbc/mend.tcl flow/falcon_sbc/names.tcl FORCE | $(TOP_BUILD)/6_route.odb
	$(call stamp_check,$(TOP_BUILD)/6_3_eco.odb,$(ROUTE_VARIABLES))

$(TOP_BUILD)/6_3_eco.odb: $(TOP_BUILD)/6_3_eco.stamp
	$(call run,$(TOP_ENV) $(OPENROAD) flow/falcon_sbc/eco.tcl,$(TOP_BUILD)/logs/6_3_eco.log)
	grep -E "FLW-014|6_3_before" $(TOP_BUILD)/logs/6_3_eco.log
	$(stamp_done)

# A second repair on the extracted wires of the ECO stage's route, with the shift-mode
# hold of the scan inputs, and only the nets that it touches routed again, in two rounds:
# round 2 (6_5) repairs on round 1's route (6_4). The edits and the route of a round are
# stamped apart, so that a route can start again from the edits. The final stage reads
# round 2's route.
TOUCHUP_EDIT_SCRIPTS = $(TOP_BACKEND) constraints/falcon_sbc.shift.sdc \
  $(addprefix flow/falcon_sbc/,touchup.tcl touchup_rc.tcl touchup_shift.tcl touchup_round.tcl rails.tcl clock_siblings.tcl port_skew.tcl mend.tcl names.tcl)
TOUCHUP_ROUTE_SCRIPTS = $(TOP_SCRIPTS) $(addprefix flow/falcon_sbc/,touchup_route.tcl touchup_route.sh touchup_round.tcl)

$(TOP_BUILD)/6_4_edits.stamp: $(TOP_BUILD)/6_3_eco.stamp $(TOUCHUP_EDIT_SCRIPTS) FORCE | $(TOP_BUILD)/6_3_eco.odb
	$(call stamp_check,$(TOP_BUILD)/6_4_edits.odb,$(ROUTE_VARIABLES))

$(TOP_BUILD)/6_4_edits.odb: $(TOP_BUILD)/6_4_edits.stamp
	$(call run,$(TOP_ENV) TOUCHUP_ROUND=1 $(OPENROAD) flow/falcon_sbc/touchup.tcl,$(TOP_BUILD)/logs/6_4_touchup.log)
	grep -E "FLW-01(4[145]|8[56]|94)|shift_|6_4_before|6_4_repaired" $(TOP_BUILD)/logs/6_4_touchup.log $(TOP_BUILD)/logs/6_4_touchup_shift.log
	$(stamp_done)

$(TOP_BUILD)/6_4_touchup.stamp: $(TOP_BUILD)/6_4_edits.stamp $(TOUCHUP_ROUTE_SCRIPTS) FORCE | $(TOP_BUILD)/6_4_edits.odb
	$(call stamp_check,$(TOP_BUILD)/6_4_touchup.odb,$(ROUTE_VARIABLES))

$(TOP_BUILD)/6_4_touchup.odb: $(TOP_BUILD)/6_4_touchup.stamp
	$(TOP_ENV) TOUCHUP_ROUND=1 flow/falcon_sbc/touchup_route.sh $(TOP_BUILD) $(OPENROAD)
	$(stamp_done)

$(TOP_BUILD)/6_5_edits.stamp: $(TOP_BUILD)/6_4_touchup.stamp $(TOUCHUP_EDIT_SCRIPTS) FORCE | $(TOP_BUILD)/6_4_touchup.odb
	$(call stamp_check,$(TOP_BUILD)/6_5_edits.odb,$(ROUTE_VARIABLES))

$(TOP_BUILD)/6_5_edits.odb: $(TOP_BUILD)/6_5_edits.stamp
	$(call run,$(TOP_ENV) TOUCHUP_ROUND=2 $(OPENROAD) flow/falcon_sbc/touchup.tcl,$(TOP_BUILD)/logs/6_5_touchup.log)
	grep -E "FLW-01(4[145]|8[56]|94)|shift_|6_5_before|6_5_repaired" $(TOP_BUILD)/logs/6_5_touchup.log $(TOP_BUILD)/logs/6_5_touchup_shift.log
	$(stamp_done)

$(TOP_BUILD)/6_5_touchup.stamp: $(TOP_BUILD)/6_5_edits.stamp $(TOUCHUP_ROUTE_SCRIPTS) FORCE | $(TOP_BUILD)/6_5_edits.odb
	$(call stamp_check,$(TOP_BUILD)/6_5_touchup.odb,$(ROUTE_VARIABLES))

$(TOP_BUILD)/6_5_touchup.odb: $(TOP_BUILD)/6_5_touchup.stamp
	$(TOP_ENV) TOUCHUP_ROUND=2 flow/falcon_sbc/touchup_route.sh $(TOP_BUILD) $(OPENROAD)
	$(stamp_done)

$(TOP_BUILD)/6_final.stamp: $(TOP_BUILD)/6_5_touchup.stamp $(TOP_BACKEND) flow/falcon_sbc/final.tcl flow/falcon_sbc/names.tcl FORCE | $(TOP_BUILD)/6_5_touchup.odb
	$(call stamp_check,$(TOP_BUILD)/final.odb $(TOP_BUILD)/final.def $(TOP_BUILD)/final.v,$(ROUTE_VARIABLES))

$(TOP_BUILD)/final.odb $(TOP_BUILD)/final.def $(TOP_BUILD)/final.v &: $(TOP_BUILD)/6_final.stamp
	$(call run,$(TOP_ENV) $(OPENROAD) flow/falcon_sbc/final.tcl,$(TOP_BUILD)/logs/6_final.log)
	cat $(TOP_BUILD)/reports/final.summary
	$(stamp_done)

# GDS
# The .lyt names its LEFs relative to the DEF's folder, so it is written beside the DEF.
# The tile's stream brings its own copies of the kit cells, which must not add to the
# kit's. The macros of the kit have no layout.
$(TOP_BUILD)/7_gds.stamp: $(TOP_BUILD)/6_final.stamp $(TILE_GDS) $(TILE_LEF) $(GDS_INPUTS) flow/falcon_sbc/stream.py flow/common/gds_check.py FORCE | $(TOP_BUILD)/final.def
	$(call stamp_check,$(TOP_BUILD)/final.gds,TOP_GDS_ALLOW_EMPTY=$(TOP_GDS_ALLOW_EMPTY))

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/7_gds.stamp
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/KLayout/asap7.lyt \
	  --output $(TOP_BUILD)/klayout.lyt --lef-files $(TOP_LEFS) --reference-dir $(TOP_BUILD)
	$(call run,klayout -zz -rd design_name=falcon_sbc -rd in_def=$(TOP_BUILD)/final.def -rd tech_file=$(TOP_BUILD)/klayout.lyt \
	  -rd in_files="$(KIT_GDS) $(TILE_GDS)" -rd allow_empty="$(TOP_GDS_ALLOW_EMPTY)" -rd out_file=$@ \
	  -r flow/falcon_sbc/stream.py,$(TOP_BUILD)/logs/7_gds.log)
	klayout -zz -rd gds_file=$@ -rd def_file=$(TOP_BUILD)/final.def -rd tech_file=$(TOP_BUILD)/klayout.lyt \
	  -rd lefs="$(TOP_LEFS)" -rd skip_cells=sbc_tile -r flow/common/gds_check.py | tee $(TOP_BUILD)/reports/7_gds_vias.txt
	$(stamp_done)

# HAND-OFF VIEWS
# The package for chip integration: the routed top's views, the tile's views that its
# netlist needs and a manifest of every file. One session a corner, and one for the shift
# constraints. The scan description comes from its own target, and the package is then
# read back by the tools that would use it.
HANDOFF_DIR ?= $(TOP_BUILD)/handoff
HANDOFF_CORNERS = SS TT FF
HANDOFF_TILE = $(HANDOFF_DIR)/sbc_tile
HANDOFF_VIEWS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/falcon_sbc_$(corner).lib $(HANDOFF_DIR)/falcon_sbc_$(corner).spef) \
  $(addprefix $(HANDOFF_DIR)/falcon_sbc,.lef .v .gds .func.sdc .shift.sdc .manifest) \
  $(addprefix $(HANDOFF_TILE)/sbc_tile,.v .lef $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef))
HANDOFF_ENV = $(TOP_ENV) TILE_LIB_TYPICAL=$(TILE_LIB_TYPICAL) HANDOFF_DIR=$(HANDOFF_DIR)

.PHONY: handoff
handoff: $(HANDOFF_VIEWS)
	$(MAKE) scan-description HANDOFF_DIR=$(HANDOFF_DIR) CHECK_TILE_DB=$(TILE_BUILD)/final.odb CHECK_TOP_DB=$(TOP_BUILD)/final.odb
	$(call run,KIT=$(KIT) READBACK_DIR=$(TOP_BUILD)/reports/handoff_readback scripts/handoff_check.sh $(HANDOFF_DIR),$(TOP_BUILD)/logs/9_handoff_check.log)
	cat $(TOP_BUILD)/logs/9_handoff_check.log

$(foreach corner,$(HANDOFF_CORNERS),$(TOP_BUILD)/8_handoff_$(corner).stamp): $(TOP_BUILD)/8_handoff_%.stamp: \
  $(TOP_BUILD)/6_final.stamp $(TOP_BACKEND) $(TILE_LIB_TYPICAL) flow/falcon_sbc/handoff.tcl flow/falcon_sbc/abstract.sdc FORCE | $(TOP_BUILD)/final.odb
	$(call stamp_check,$(HANDOFF_DIR)/falcon_sbc_$*.lib $(HANDOFF_DIR)/falcon_sbc_$*.spef \
	  $(if $(filter SS,$*),$(addprefix $(HANDOFF_DIR)/falcon_sbc,.lef .v .func.sdc .manifest)),HANDOFF_DIR=$(HANDOFF_DIR))

$(HANDOFF_DIR)/falcon_sbc_%.lib $(HANDOFF_DIR)/falcon_sbc_%.spef: $(TOP_BUILD)/8_handoff_%.stamp
	$(call run,$(HANDOFF_ENV) CORNER=$* MODE=func $(OPENROAD) flow/falcon_sbc/handoff.tcl,$(TOP_BUILD)/logs/8_handoff_$*.log)
	$(stamp_done)

$(addprefix $(HANDOFF_DIR)/falcon_sbc,.lef .v .func.sdc .manifest): $(HANDOFF_DIR)/falcon_sbc_SS.lib

$(TOP_BUILD)/8_handoff_shift.stamp: $(TOP_BUILD)/6_final.stamp $(TOP_BACKEND) $(TILE_LIB_TYPICAL) flow/falcon_sbc/handoff.tcl constraints/falcon_sbc.shift.sdc FORCE | $(TOP_BUILD)/final.odb
	$(call stamp_check,$(HANDOFF_DIR)/falcon_sbc.shift.sdc,HANDOFF_DIR=$(HANDOFF_DIR))

$(HANDOFF_DIR)/falcon_sbc.shift.sdc: $(TOP_BUILD)/8_handoff_shift.stamp
	$(call run,$(HANDOFF_ENV) CORNER=SS MODE=shift $(OPENROAD) flow/falcon_sbc/handoff.tcl,$(TOP_BUILD)/logs/8_handoff_shift.log)
	$(stamp_done)

$(HANDOFF_DIR)/falcon_sbc.gds: $(TOP_BUILD)/final.gds
	mkdir -p $(dir $@) && cp $< $@

$(HANDOFF_TILE)/sbc_tile.v: $(TILE_BUILD)/final.v
	mkdir -p $(dir $@) && cp $< $@

$(filter-out %.v,$(filter $(HANDOFF_TILE)/%,$(HANDOFF_VIEWS))): $(HANDOFF_TILE)/%: $(TILE_BUILD)/%
	mkdir -p $(dir $@) && cp $< $@

top-clean:
	rm -rf $(TOP_BUILD)

# SUPPLY SOURCES
# The drop analysis of signoff feeds the grid where the parent's M8 straps cross the top's
# M7 straps. The grid stage writes those points, and the configuration includes a copy.
.PHONY: top-sources
top-sources: signoff/falcon_sbc.sources.toml

signoff/falcon_sbc.sources.toml: $(TOP_BUILD)/power_sources.toml
	cp $< $@
