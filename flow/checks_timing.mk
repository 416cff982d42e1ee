# TIMING AND POWER ACROSS THE HIERARCHY
# Both read the final netlists and parasitics that a signoff run of each level leaves,
# or the flow's own when no such run exists (TOP_OUT, TILE_OUT, or each file by name).
.PHONY: flat-timing idle-power

flat-timing:
	scripts/flat_timing.sh

idle-power:
	scripts/idle_power.sh

# CENTRAL NETWORK PATHS
# The ten worst setup paths from the staging read to the stack write, on a routed top with
# the tile's Liberty view. Each input can be named, so that any routed top can be recorded.
CENTRAL_BUILD ?= $(BUILD_ROOT)/central_paths
CENTRAL_CORNER ?= SS
CENTRAL_TOP_ODB ?= $(BUILD_ROOT)/falcon_sbc/final.odb
CENTRAL_TOP_SPEF ?= $(BUILD_ROOT)/falcon_sbc/final.spef
CENTRAL_TILE_LIB ?= $(BUILD_ROOT)/sbc_tile/sbc_tile_$(CENTRAL_CORNER).lib
CENTRAL_SDC ?= constraints/falcon_sbc.func.sdc

.PHONY: central-paths
central-paths:
	$(call run,CORNER=$(CENTRAL_CORNER) OUT=$(CENTRAL_BUILD) TOP_ODB=$(CENTRAL_TOP_ODB) TOP_SPEF=$(CENTRAL_TOP_SPEF) \
	  TILE_LIB=$(CENTRAL_TILE_LIB) SDC=$(CENTRAL_SDC) $(OPENROAD) -no_splash scripts/central_paths.tcl,$(CENTRAL_BUILD)/central_paths.log)
	grep -E "^(GROUP|CENTRAL) " $(CENTRAL_BUILD)/central_paths.log
