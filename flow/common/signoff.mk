# every level from a clean checkout to GDS, release 1.1's ECO on the routed tile and the array
# around it, the sign-off of all four, then the project's own checks of both releases, the
# array's views among them; make -k carries on past a failing check so that
# every one reports. SIGNOFF_RECORD=--record writes runs/signoff.csv, SIGNOFF_RELEASE=--release
# applies the release bars.
SIGNOFF_RUN_CORES ?= 8
SIGNOFF_RECORD ?=
SIGNOFF_RELEASE ?=

.PHONY: signoff signoff-build signoff-levels signoff-checks

signoff:
	$(MAKE) --no-print-directory signoff-build
	$(MAKE) --no-print-directory -k signoff-levels signoff-checks

signoff-build:
	$(MAKE) --no-print-directory tile-views
	$(MAKE) --no-print-directory -j 2 signoff-build-array signoff-build-eco-tile
	$(MAKE) --no-print-directory array-power-sources
	$(MAKE) --no-print-directory eco-array-gds

# once the tile is routed, the array (8 threads) and release 1.1's ECO on the tile (8 threads)
# side by side: each needs only the released tile
.PHONY: signoff-build-array signoff-build-eco-tile
signoff-build-array:
	$(MAKE) --no-print-directory final-array

signoff-build-eco-tile:
	$(MAKE) --no-print-directory eco-tile-synth
	$(MAKE) --no-print-directory eco-tile

# release 1.0's levels, then release 1.1's ECO levels; each array's run reads its tile's report
# from the tile's default folder, so the tile goes first. signoff compares a release with the
# recorded figures and refuses to do both in one run, so the release bars get runs of their
# own after the recording ones
SIGNOFF_CONFIGS := axc_tile axc_array axc_tile_eco axc_array_eco
signoff-levels:
	@status=0; \
	if [ -n "$(SIGNOFF_RECORD)" ] || [ -z "$(SIGNOFF_RELEASE)" ]; then \
		for config in $(SIGNOFF_CONFIGS); do \
			signoff run signoff/$$config.toml -j $(SIGNOFF_RUN_CORES) $(SIGNOFF_RECORD) || status=1; \
		done; \
	fi; \
	if [ -n "$(SIGNOFF_RELEASE)" ]; then \
		for config in $(SIGNOFF_CONFIGS); do \
			signoff run signoff/$$config.toml -j $(SIGNOFF_RUN_CORES) $(SIGNOFF_RELEASE) || status=1; \
		done; \
	fi; \
	exit $$status

# the checks share build folders, so they run one at a time: release 1.0's with their bad
# cases, then the same checks on release 1.1's ECO levels in a folder of their own
signoff-checks:
	@status=0; \
	$(MAKE) --no-print-directory -j 1 -k check-reset-x \
		check-scan-shift check-vt-share check-floorplan CHECK_STAGE=6_final LAYOUT_STAGE=6_final \
		check-floorplan-array test-check-floorplan-array \
		check-scan-shift-array check-clock-tile check-clock-array check-flat check-views \
		test-check-scan-shift-array test-check-clock-tile test-check-views test-check-flat \
		check-views-array test-check-views-array || status=1; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	exit $$status
