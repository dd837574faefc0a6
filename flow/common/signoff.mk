# every level from a clean checkout to GDS, the sign-off of each level, then the project's
# own checks, the array's views among them; make -k carries on past a failing check so that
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
	$(MAKE) --no-print-directory final-array
	$(MAKE) --no-print-directory array-power-sources

# the array's run reads the tile's report from its default folder, so the tile goes first;
# signoff compares a release with the recorded figures and refuses to do both in one run, so
# the release bars get runs of their own after the recording ones
signoff-levels:
	@status=0; \
	if [ -n "$(SIGNOFF_RECORD)" ] || [ -z "$(SIGNOFF_RELEASE)" ]; then \
		signoff run signoff/axc_tile.toml -j $(SIGNOFF_RUN_CORES) $(SIGNOFF_RECORD) || status=1; \
		signoff run signoff/axc_array.toml -j $(SIGNOFF_RUN_CORES) $(SIGNOFF_RECORD) || status=1; \
	fi; \
	if [ -n "$(SIGNOFF_RELEASE)" ]; then \
		signoff run signoff/axc_tile.toml -j $(SIGNOFF_RUN_CORES) $(SIGNOFF_RELEASE) || status=1; \
		signoff run signoff/axc_array.toml -j $(SIGNOFF_RUN_CORES) $(SIGNOFF_RELEASE) || status=1; \
	fi; \
	exit $$status

# the checks share build folders, so they run one at a time
signoff-checks:
	$(MAKE) --no-print-directory -j 1 -k check-reset-x \
		check-scan-shift check-vt-share check-floorplan CHECK_STAGE=6_final LAYOUT_STAGE=6_final \
		check-floorplan-array test-check-floorplan-array \
		check-scan-shift-array check-clock-tile check-clock-array check-flat check-views \
		test-check-scan-shift-array test-check-clock-tile test-check-views test-check-flat \
		check-views-array test-check-views-array
