# TIMING AND POWER ACROSS THE HIERARCHY
# Both read the final netlists and parasitics that a signoff run of each level leaves,
# or the flow's own when no such run exists (TOP_OUT, TILE_OUT, or each file by name).
.PHONY: flat-timing idle-power

flat-timing:
	scripts/flat_timing.sh

idle-power:
	scripts/idle_power.sh
