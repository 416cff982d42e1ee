TILE_BUILD ?= $(BUILD_ROOT)/sbc_tile
TILE_SETUP ?= flow/sbc_tile/setup.tcl
TILE_RTL ?= $(sort $(wildcard rtl/tile/*.sv)) rtl/top/sbc_clock_gate.sv
TILE_ENV = DESIGN_SETUP=$(TILE_SETUP) DESIGN_BUILD=$(TILE_BUILD) RTL_FILES="$(TILE_RTL)"
TILE_SCRIPTS = $(COMMON_SCRIPTS) $(TILE_SETUP) constraints/sbc_tile.func.sdc
TILE_MODES = constraints/sbc_tile.shift.sdc
TILE_BACKEND = $(TILE_SCRIPTS) flow/common/backend.tcl
KIT_GDS ?= $(foreach flavour,L R SL,$(KIT)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

# VIEWS FOR THE TOP
TILE_LEF = $(TILE_BUILD)/sbc_tile.lef
TILE_LIB_SLOW = $(TILE_BUILD)/sbc_tile_SS.lib
TILE_LIB_FAST = $(TILE_BUILD)/sbc_tile_FF.lib
TILE_LIB_TYPICAL = $(TILE_BUILD)/sbc_tile_TT.lib
TILE_SPEF = $(TILE_BUILD)/sbc_tile_SS.spef $(TILE_BUILD)/sbc_tile_FF.spef
TILE_VIEWS = $(TILE_LEF) $(TILE_LIB_SLOW) $(TILE_LIB_TYPICAL) $(TILE_LIB_FAST) $(TILE_SPEF) \
  $(TILE_BUILD)/final.v $(TILE_BUILD)/sbc_tile.sdc

.PHONY: tile-synth tile-floorplan tile-gpl tile-place tile-report tile-abstract tile-clean
.PHONY: tile-cts tile-route tile-final tile-views

tile-synth: $(TILE_BUILD)/1_synth.v
tile-floorplan: $(TILE_BUILD)/2_floorplan.odb
tile-gpl: $(TILE_BUILD)/3_gpl.odb
tile-place: $(TILE_BUILD)/4_place.odb
tile-report: $(TILE_BUILD)/reports/summary.txt $(TILE_BUILD)/sbc_tile.png
tile-cts: $(TILE_BUILD)/5_cts.odb
tile-route: $(TILE_BUILD)/final.odb
tile-final: $(TILE_BUILD)/final.gds
tile-views: $(TILE_VIEWS)
tile-abstract: tile-views

# SYNTHESIS
$(TILE_BUILD)/1_synth.stamp: $(TILE_RTL) $(SYNTH_SCRIPTS) $(TILE_SETUP) $(KIT_INPUTS) FORCE
	$(call stamp_check,$(TILE_BUILD)/1_synth.v)

$(TILE_BUILD)/1_synth.v: $(TILE_BUILD)/1_synth.stamp
	$(call run,$(TILE_ENV) yosys -c flow/common/synth.tcl,$(TILE_BUILD)/logs/1_synth.log)
	$(stamp_done)

# FLOORPLAN
$(TILE_BUILD)/2_floorplan.stamp: $(TILE_BUILD)/1_synth.stamp $(TILE_SCRIPTS) $(addprefix flow/sbc_tile/,floorplan.tcl pins.tcl power.tcl) FORCE | $(TILE_BUILD)/1_synth.v
	$(call stamp_check,$(TILE_BUILD)/2_floorplan.odb)

$(TILE_BUILD)/2_floorplan.odb: $(TILE_BUILD)/2_floorplan.stamp
	$(call run,$(TILE_ENV) $(OPENROAD) flow/sbc_tile/floorplan.tcl,$(TILE_BUILD)/logs/2_floorplan.log)
	$(stamp_done)

# PLACEMENT
# Global placement ends with the checks that CI relies on, and the other
# modes' constraints are read against its netlist.
$(TILE_BUILD)/3_gpl.stamp: $(TILE_BUILD)/2_floorplan.stamp $(TILE_SCRIPTS) $(TILE_MODES) flow/common/gpl.tcl flow/common/modes.tcl flow/sbc_tile/chains.tcl FORCE | $(TILE_BUILD)/2_floorplan.odb
	$(call stamp_check,$(TILE_BUILD)/3_gpl.odb)

$(TILE_BUILD)/3_gpl.odb: $(TILE_BUILD)/3_gpl.stamp
	$(call run,$(TILE_ENV) $(OPENROAD) flow/common/gpl.tcl,$(TILE_BUILD)/logs/3_gpl.log)
	$(foreach sdc,$(TILE_MODES),$(call run,$(TILE_ENV) MODE_SDC=$(sdc) $(OPENROAD) flow/common/modes.tcl,$(TILE_BUILD)/logs/3_modes_$(notdir $(sdc)).log);)
	$(stamp_done)

$(TILE_BUILD)/4_place.stamp: $(TILE_BUILD)/3_gpl.stamp $(TILE_SCRIPTS) flow/common/place.tcl FORCE | $(TILE_BUILD)/3_gpl.odb
	$(call stamp_check,$(TILE_BUILD)/4_place.odb)

$(TILE_BUILD)/4_place.odb: $(TILE_BUILD)/4_place.stamp
	$(call run,$(TILE_ENV) $(OPENROAD) flow/common/place.tcl,$(TILE_BUILD)/logs/4_place.log)
	$(stamp_done)

# REPORT
$(TILE_BUILD)/5_report.stamp: $(TILE_BUILD)/4_place.stamp $(TILE_SCRIPTS) flow/common/report.tcl FORCE | $(TILE_BUILD)/4_place.odb
	$(call stamp_check,$(TILE_BUILD)/reports/summary.txt $(TILE_BUILD)/4_place.def)

$(TILE_BUILD)/reports/summary.txt $(TILE_BUILD)/4_place.def &: $(TILE_BUILD)/5_report.stamp
	$(call run,$(TILE_ENV) $(OPENROAD) flow/common/report.tcl,$(TILE_BUILD)/logs/5_report.log)
	cat $(TILE_BUILD)/reports/summary.txt
	$(stamp_done)

$(TILE_BUILD)/5_picture.stamp: $(TILE_BUILD)/5_report.stamp flow/common/picture.py FORCE | $(TILE_BUILD)/4_place.def
	$(call stamp_check,$(TILE_BUILD)/sbc_tile.png)

$(TILE_BUILD)/sbc_tile.png: $(TILE_BUILD)/5_picture.stamp
	LEFS="$(KIT_LEFS)" DEF=$(TILE_BUILD)/4_place.def PNG=$@ klayout -zz -r flow/common/picture.py
	$(stamp_done)

# CLOCK TREE
$(TILE_BUILD)/5_cts.stamp: $(TILE_BUILD)/4_place.stamp $(TILE_BACKEND) flow/sbc_tile/cts.tcl flow/sbc_tile/clock.tcl FORCE | $(TILE_BUILD)/4_place.odb
	$(call stamp_check,$(TILE_BUILD)/5_cts.odb)

$(TILE_BUILD)/5_cts.odb: $(TILE_BUILD)/5_cts.stamp
	$(call run,$(TILE_ENV) $(OPENROAD) flow/sbc_tile/cts.tcl,$(TILE_BUILD)/logs/5_cts.log)
	cat $(TILE_BUILD)/reports/5_cts.summary
	$(stamp_done)

# ROUTING
$(TILE_BUILD)/6_route.stamp: $(TILE_BUILD)/5_cts.stamp $(TILE_BACKEND) flow/sbc_tile/route.tcl FORCE | $(TILE_BUILD)/5_cts.odb
	$(call stamp_check,$(TILE_BUILD)/6_route.odb,$(ROUTE_VARIABLES))

$(TILE_BUILD)/6_route.odb: $(TILE_BUILD)/6_route.stamp
	$(call run,$(TILE_ENV) $(OPENROAD) flow/sbc_tile/route.tcl,$(TILE_BUILD)/logs/6_route.log)
	$(stamp_done)

$(TILE_BUILD)/6_final.stamp: $(TILE_BUILD)/6_route.stamp $(TILE_BACKEND) flow/sbc_tile/fill.tcl FORCE | $(TILE_BUILD)/6_route.odb
	$(call stamp_check,$(TILE_BUILD)/final.odb $(TILE_BUILD)/final.def,$(ROUTE_VARIABLES))

$(TILE_BUILD)/final.odb $(TILE_BUILD)/final.def &: $(TILE_BUILD)/6_final.stamp
	$(call run,$(TILE_ENV) $(OPENROAD) flow/sbc_tile/fill.tcl,$(TILE_BUILD)/logs/6_final.log)
	cat $(TILE_BUILD)/reports/6_final.summary
	$(stamp_done)

# GDS
# The .lyt names its LEFs relative to the DEF's folder, so it is written
# beside the DEF. The check reads the DEF again and counts every via cut.
$(TILE_BUILD)/7_gds.stamp: $(TILE_BUILD)/6_final.stamp $(GDS_INPUTS) flow/common/gds_check.py FORCE | $(TILE_BUILD)/final.def
	$(call stamp_check,$(TILE_BUILD)/final.gds)

$(TILE_BUILD)/final.gds: $(TILE_BUILD)/7_gds.stamp
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/KLayout/asap7.lyt \
	  --output $(TILE_BUILD)/klayout.lyt --lef-files $(KIT_LEFS) --reference-dir $(TILE_BUILD)
	$(call run,klayout -zz -rd design_name=sbc_tile -rd in_def=$(TILE_BUILD)/final.def -rd in_files="$(KIT_GDS)" -rd seal_file="" \
	  -rd out_file=$@ -rd tech_file=$(TILE_BUILD)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py,$(TILE_BUILD)/logs/7_gds.log)
	klayout -zz -rd gds_file=$@ -rd def_file=$(TILE_BUILD)/final.def -rd tech_file=$(TILE_BUILD)/klayout.lyt \
	  -rd lefs="$(KIT_LEFS)" -r flow/common/gds_check.py | tee $(TILE_BUILD)/reports/7_gds_vias.txt
	$(stamp_done)

# VIEWS FOR THE TOP
# One session a corner, because a session with several gives every view the
# clock-to-output of the slowest. The slow one also writes the LEF, the
# netlist and the constraints as read on the routed tile. Each model is then
# held to the routed tile's own figures in that corner.
TILE_CORNERS = SS TT FF
$(foreach corner,$(TILE_CORNERS),$(TILE_BUILD)/8_views_$(corner).stamp): $(TILE_BUILD)/8_views_%.stamp: \
  $(TILE_BUILD)/6_final.stamp $(TILE_BACKEND) flow/sbc_tile/views.tcl flow/sbc_tile/abstract.sdc flow/common/view_check.py FORCE | $(TILE_BUILD)/final.odb
	$(call stamp_check,$(TILE_BUILD)/sbc_tile_$*.lib $(TILE_BUILD)/sbc_tile_$*.spef $(if $(filter SS,$*),$(TILE_BUILD)/sbc_tile.lef $(TILE_BUILD)/final.v $(TILE_BUILD)/sbc_tile.sdc))

$(TILE_BUILD)/sbc_tile_%.lib $(TILE_BUILD)/sbc_tile_%.spef: $(TILE_BUILD)/8_views_%.stamp
	$(call run,$(TILE_ENV) CORNER=$* $(OPENROAD) flow/sbc_tile/views.tcl,$(TILE_BUILD)/logs/8_views_$*.log)
	flow/common/view_check.py $(TILE_BUILD)/sbc_tile_$*.lib $(TILE_BUILD)/reports/8_views_$*.figures | tee $(TILE_BUILD)/reports/8_views_$*.check
	$(stamp_done)

$(TILE_LEF) $(TILE_BUILD)/final.v $(TILE_BUILD)/sbc_tile.sdc: $(TILE_LIB_SLOW)

tile-clean:
	rm -rf $(TILE_BUILD)

# EARLY VIEWS
# CI synthesizes the top on views of the placed tile, without routing it. Their clock is
# ideal, so the clock-tree arcs on clk are not the tile's. They serve the top's synthesis
# and its early check only.
TILE_EARLY = $(TILE_BUILD)/early
.PHONY: tile-early-views
tile-early-views: $(TILE_EARLY)/sbc_tile.lef $(TILE_EARLY)/sbc_tile_SS.lib $(TILE_EARLY)/sbc_tile_TT.lib $(TILE_EARLY)/sbc_tile_FF.lib

$(foreach corner,$(TILE_CORNERS),$(TILE_BUILD)/early_views_$(corner).stamp): $(TILE_BUILD)/early_views_%.stamp: \
  $(TILE_BUILD)/4_place.stamp $(TILE_SCRIPTS) flow/common/abstract.tcl flow/sbc_tile/abstract.sdc FORCE | $(TILE_BUILD)/4_place.odb
	$(call stamp_check,$(TILE_EARLY)/sbc_tile_$*.lib $(if $(filter SS,$*),$(TILE_EARLY)/sbc_tile.lef))

$(TILE_EARLY)/sbc_tile_%.lib: $(TILE_BUILD)/early_views_%.stamp
	$(call run,$(TILE_ENV) CORNER=$* ABSTRACT_STAGE=4_place ABSTRACT_DIR=$(TILE_EARLY) $(OPENROAD) flow/common/abstract.tcl,$(TILE_BUILD)/logs/early_views_$*.log)
	$(stamp_done)

$(TILE_EARLY)/sbc_tile.lef: $(TILE_EARLY)/sbc_tile_SS.lib
