# ============================================================================
# signoff.mk : both levels rebuilt to GDS and signed off
# ============================================================================

.PHONY: signoff signoff-tile signoff-top signoff-checks

SIGNOFF_CORES ?= 8

signoff: signoff-checks
	$(MAKE) --no-print-directory handoff

# ----------------------------------------------------------------------------
# Sign-off runs
# ----------------------------------------------------------------------------

# The tile passes a whole run of its own before the top, whose levels check
# reads that run. Only one whole run goes at a time. Both runs take the
# release bars, so an open item fails them instead of leaving them open.
signoff-tile: $(TILE_BUILD)/6_final.gds tile-views
	signoff run signoff/rxd_tile.toml --release -j $(SIGNOFF_CORES)

signoff-top: signoff-tile $(TOP_BUILD)/6_final.gds
	signoff run signoff/rxd_top.toml --release -j $(SIGNOFF_CORES)

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

# Scan shift, power-up, gating and flavours are read from the final
# netlists, utilization from the placed databases. Flat timing and power
# follow the sign-off runs, so that no two large runs share the memory.
# Power is taken at zero delay first and then with the routed delays, whose
# figures are the reported ones and on which the load ratios are judged.
signoff-checks: signoff-top
	$(MAKE) --no-print-directory CHECK_STAGE=6_final check-scan check-reset check-gating check-slvt
	$(MAKE) --no-print-directory check-utilization
	$(MAKE) --no-print-directory check-flat-timing
	$(MAKE) --no-print-directory check-power
	$(MAKE) --no-print-directory check-power-timed
