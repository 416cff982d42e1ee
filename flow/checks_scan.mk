# SCAN, VT AND OUTLINE CHECKS
# The placed databases are checked by default. Give the routed ones on the command line,
# for example CHECK_TILE_DB=build/sbc_tile/final.odb CHECK_TOP_DB=build/falcon_sbc/final.odb.
# The top must have been built on the views of the tile database that is given with it.
CHECK_TILE_FLOORPLAN ?= $(TILE_BUILD)/2_floorplan.odb
CHECK_TILE_DB ?= $(TILE_BUILD)/4_place.odb
CHECK_TOP_DB ?= $(TOP_BUILD)/4_place.odb
SCAN_BUILD ?= $(BUILD_ROOT)/scan
# clk and mem_clk are pulsed together in capture, and ring_clk, which is asynchronous, alone.
SCAN_CAPTURE_GROUPS = clk mem_clk;ring_clk
CHECK_OPENROAD = openroad -no_init -exit -threads 2

.PHONY: scan-shift-top scan-chains slvt-share outline scan-area-checks scan-description

scan-area-checks: scan-chains scan-shift-top slvt-share outline

# Shift through all 18 chains of the top, with the tile's netlist inside each tile
scan-shift-top: $(CHECK_TILE_DB) $(CHECK_TOP_DB)
	DATABASE=$(CHECK_TILE_DB) TOP_DATABASE=$(CHECK_TOP_DB) SCAN_BUILD=$(SCAN_BUILD) scripts/scan_shift.sh top

# Chain listings for hand-off. The top's listing takes the tile's chain from the tile's.
scan-chains: $(CHECK_TILE_DB) $(CHECK_TOP_DB)
	mkdir -p $(SCAN_BUILD)
	DATABASE=$(CHECK_TILE_DB) OUTPUT=$(SCAN_BUILD)/sbc_tile.chains $(CHECK_OPENROAD) scripts/scan_chains.tcl
	DATABASE=$(CHECK_TOP_DB) BLOCK_CHAINS=$(SCAN_BUILD)/sbc_tile.chains OUTPUT=$(SCAN_BUILD)/falcon_sbc.chains \
	  CAPTURE_GROUPS="$(SCAN_CAPTURE_GROUPS)" $(CHECK_OPENROAD) scripts/scan_chains.tcl

# Scan chain description for hand-off, from the databases given as CHECK_TILE_DB and
# CHECK_TOP_DB. The tile's own description goes beside the tile's views, and the top's
# lists every chain with the tiles' cells in place.
HANDOFF_DIR ?= $(TOP_BUILD)/handoff

scan-description: $(HANDOFF_DIR)/falcon_sbc.scan

# The databases may come from anywhere, so their stamps hash them whole.
$(TOP_BUILD)/9_scan_tile.stamp: $(CHECK_TILE_DB) scripts/scan_chains.tcl FORCE
	$(call stamp_check,$(HANDOFF_DIR)/sbc_tile/sbc_tile.scan,HANDOFF_DIR=$(HANDOFF_DIR))

$(HANDOFF_DIR)/sbc_tile/sbc_tile.scan: $(TOP_BUILD)/9_scan_tile.stamp
	mkdir -p $(dir $@)
	DATABASE=$(CHECK_TILE_DB) OUTPUT=$@ CAPTURE_GROUPS=clk $(CHECK_OPENROAD) scripts/scan_chains.tcl
	$(stamp_done)

$(TOP_BUILD)/9_scan_top.stamp: $(CHECK_TOP_DB) $(TOP_BUILD)/9_scan_tile.stamp scripts/scan_chains.tcl FORCE | $(HANDOFF_DIR)/sbc_tile/sbc_tile.scan
	$(call stamp_check,$(HANDOFF_DIR)/falcon_sbc.scan,HANDOFF_DIR=$(HANDOFF_DIR) "SCAN_CAPTURE_GROUPS=$(SCAN_CAPTURE_GROUPS)")

$(HANDOFF_DIR)/falcon_sbc.scan: $(TOP_BUILD)/9_scan_top.stamp
	DATABASE=$(CHECK_TOP_DB) BLOCK_CHAINS=$(HANDOFF_DIR)/sbc_tile/sbc_tile.scan OUTPUT=$@ CAPTURE_GROUPS="$(SCAN_CAPTURE_GROUPS)" \
	  $(CHECK_OPENROAD) scripts/scan_chains.tcl
	$(stamp_done)

slvt-share: $(CHECK_TILE_DB) $(CHECK_TOP_DB)
	DATABASE=$(CHECK_TOP_DB) BLOCK_DATABASES=$(CHECK_TILE_DB) $(CHECK_OPENROAD) scripts/cell_share.tcl

outline: $(CHECK_TILE_FLOORPLAN) $(CHECK_TILE_DB) $(CHECK_TOP_DB)
	TILE_FLOORPLAN=$(CHECK_TILE_FLOORPLAN) TILE_DATABASE=$(CHECK_TILE_DB) TOP_DATABASE=$(CHECK_TOP_DB) \
	  $(CHECK_OPENROAD) scripts/utilization.tcl
