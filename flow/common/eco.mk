# release 1.1's functional change, ADAPT_HOLD, as patches on copies of the released sources;
# rtl/, tb/ and model/ stay those of release 1.0
ECO_SOURCE := $(abspath $(BUILD))/eco/source
# in this order: the change, its core-side assertion, then model and bench
ECO_PATCHES := $(wildcard $(addprefix $(ROOT)/eco/adapt_hold_,rtl.patch assert.patch model.patch tb.patch))

# Parts of make ci that run side by side each ask for the copy, so it is made under a lock, and
# a copy equal to the one in place leaves that one untouched for the runs that read it.
.PHONY: eco-source
eco-source:
	mkdir -p $(dir $(ECO_SOURCE))
	@flock $(ECO_SOURCE).lock $(MAKE) --no-print-directory eco-source-locked

.PHONY: eco-source-locked
eco-source-locked:
	rm -rf $(ECO_SOURCE).new
	mkdir -p $(ECO_SOURCE).new
	cp -r $(ROOT)/rtl $(ROOT)/tb $(ROOT)/model $(ECO_SOURCE).new/
	@for patch in $(ECO_PATCHES); do \
		patch -p1 --no-backup-if-mismatch --quiet -d $(ECO_SOURCE).new < $$patch \
			|| { echo "FAIL eco-source: $$patch does not apply"; exit 1; }; \
		echo "applied $$(basename $$patch)"; \
	done
	@if [ -d $(ECO_SOURCE) ] && diff -r -q $(ECO_SOURCE) $(ECO_SOURCE).new > /dev/null; then \
		rm -rf $(ECO_SOURCE).new; echo "eco-source: the copy in place is unchanged"; \
	else \
		rm -rf $(ECO_SOURCE) && mv $(ECO_SOURCE).new $(ECO_SOURCE) && echo "eco-source: new copy in $(ECO_SOURCE)"; \
	fi

# the patched RTL through the tile's own synthesis, for the equivalence check of the ECO
ECO_SYNTH_WORK := $(abspath $(BUILD))/eco/axc_tile_synth
ECO_SYNTH_RESULTS := $(ECO_SYNTH_WORK)/results/asap7/axc_tile/base

.PHONY: eco-tile-synth
eco-tile-synth: eco-source
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(ROOT)/flow/axc_tile/config.mk AXC_ROOT=$(ROOT) \
		WORK_HOME=$(ECO_SYNTH_WORK) FLOW_VARIANT=base NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(TILE_SYNTH_DONT_USE)" \
		TILE_RTL="$(filter-out $(addprefix $(ECO_SOURCE)/rtl/,axc_array.v axc_ring_master.v axc_sequencer.v),$(sort $(wildcard $(ECO_SOURCE)/rtl/*.v)))" \
		synth

# the ECO on the release's routed tile, then fill, the threshold-voltage swap, reports and GDS
# of the flow's own finish, as flow variant eco beside the release
ECO_TILE_RESULTS := $(TILE_WORK)/results/asap7/axc_tile/eco
ECO_TILE_LOGS := $(TILE_WORK)/logs/asap7/axc_tile/eco
ECO_TILE_ABSTRACT := $(abspath $(BUILD))/abstract/axc_tile_eco
ECO_THREADS ?= $(NUM_CORES)

.PHONY: eco-tile eco-tile-route eco-tile-finish eco-tile-views
eco-tile:
	$(MAKE) --no-print-directory eco-tile-route
	$(MAKE) --no-print-directory eco-tile-finish
	$(MAKE) --no-print-directory eco-tile-views

eco-tile-route:
	test -s $(TILE_RESULTS)/6_final.odb
	mkdir -p $(ECO_TILE_RESULTS) $(ECO_TILE_LOGS)
	cd $(ECO_TILE_RESULTS) && env ECO_START=$(TILE_RESULTS)/6_final.odb ECO_OUT=$(ECO_TILE_RESULTS) \
		PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M6 MIN_CLK_ROUTING_LAYER=M4 \
		$(OPENROAD) -threads $(ECO_THREADS) -no_init -exit $(ROOT)/flow/axc_tile/eco_adapt_hold.tcl \
		> $(ECO_TILE_LOGS)/5_eco.log 2>&1 || { tail -n 30 $(ECO_TILE_LOGS)/5_eco.log; exit 1; }
	python3 $(ROOT)/scripts/eco_route_diff.py --touched $(ECO_TILE_RESULTS)/eco_touched.txt --list \
		$(TILE_RESULTS)/6_final.def $(ECO_TILE_RESULTS)/eco_routed.def > $(ECO_TILE_RESULTS)/eco_route_diff.txt
	grep -v '^changed\|^new ' $(ECO_TILE_RESULTS)/eco_route_diff.txt
	cp $(ECO_TILE_RESULTS)/eco_routed.odb $(ECO_TILE_RESULTS)/5_route.odb
	cp $(TILE_RESULTS)/5_route.sdc $(ECO_TILE_RESULTS)/5_route.sdc

eco-tile-finish:
	test -s $(ECO_TILE_RESULTS)/5_route.odb
	$(TILE_FLOW) FLOW_VARIANT=eco do-finish do-gds

eco-tile-views:
	$(MAKE) --no-print-directory tile-abstract TILE_RESULTS=$(ECO_TILE_RESULTS) TILE_ABSTRACT=$(ECO_TILE_ABSTRACT) ABSTRACT_STAGE=6_final

# the array of the release around the ECO tile: its database as released, its GDS merged
# again with the ECO tile's
ECO_ARRAY_RESULTS := $(ARRAY_WORK)/results/asap7/axc_array/eco

.PHONY: eco-array-gds
eco-array-gds: TILE_VIEWS = $(ECO_TILE_ABSTRACT)
eco-array-gds: TILE_GDS = $(ECO_TILE_RESULTS)/6_final.gds
eco-array-gds:
	test -s $(ECO_TILE_RESULTS)/6_final.gds && test -s $(ECO_TILE_ABSTRACT)/axc_tile.lef
	rm -rf $(ECO_ARRAY_RESULTS)
	mkdir -p $(ECO_ARRAY_RESULTS) $(ARRAY_WORK)/logs/asap7/axc_array/eco
	cd $(ARRAY_RESULTS) && cp 6_1_fill.odb 6_1_fill.sdc 6_final.odb 6_final.def 6_final.v 6_final.sdc 6_final.spef $(ECO_ARRAY_RESULTS)/
	$(ARRAY_FLOW) FLOW_VARIANT=eco do-gds

# the project's own checks on the ECO levels, in a folder of their own
ECO_CHECK_OUT := $(abspath $(BUILD))/checks_eco
ECO_CHECK_VARS = TILE_RESULTS=$(ECO_TILE_RESULTS) TILE_ABSTRACT=$(ECO_TILE_ABSTRACT) TILE_GDS=$(ECO_TILE_RESULTS)/6_final.gds \
	ARRAY_RESULTS=$(ECO_ARRAY_RESULTS) ARRAY_ABSTRACT=$(abspath $(BUILD))/abstract/axc_array_eco \
	SIGNOFF_CHECK_OUT=$(ECO_CHECK_OUT) CHECK_OUT=$(ECO_CHECK_OUT)

.PHONY: eco-checks eco-check-reset-x
eco-check-reset-x: eco-source
	BUILD=$(abspath $(BUILD))/eco scripts/check_reset_x.sh $(ECO_SOURCE)/rtl

eco-checks:
	$(MAKE) --no-print-directory -j 1 -k eco-check-reset-x \
		check-scan-shift check-vt-share check-floorplan CHECK_STAGE=6_final LAYOUT_STAGE=6_final \
		check-floorplan-array check-scan-shift-array check-clock-tile check-clock-array check-flat check-views \
		check-views-array $(ECO_CHECK_VARS)

# release 1.1's hand-off: the ECO tile and the array around it, from their databases, views and
# the ECO configurations' sign-off, with the same load check and its bad cases; the manifest
# compares the layout and the tile's views with release 1.0's
.PHONY: eco-handoff
eco-handoff:
	$(MAKE) --no-print-directory handoff $(ECO_CHECK_VARS) HANDOFF=$(abspath $(BUILD))/handoff_eco \
		HANDOFF_SDC=$(abspath $(BUILD))/handoff_sdc_eco HANDOFF_SIGNOFF_SUFFIX=_eco \
		LOAD_SCRATCH=/tmp/axc_handoff_load_eco

# the ECO stage's reading of the router's markers, on a report excerpt and a cut report
.PHONY: test-eco-markers
test-eco-markers:
	tclsh $(ROOT)/tests/cases/eco_route_markers.tcl $(ROOT)/flow/axc_tile/eco_markers.tcl $(ROOT)/tests/cases
