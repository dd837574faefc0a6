BUILD ?= build

SHELL := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -c

ROOT := $(abspath .)
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
NUM_CORES := 8

# tile flow
TILE_WORK := $(abspath $(BUILD))/axc_tile
TILE_RESULTS := $(TILE_WORK)/results/asap7/axc_tile/base
TILE_LOGS := $(TILE_WORK)/logs/asap7/axc_tile/base
TILE_OUT := $(TILE_WORK)/out
TILE_ABSTRACT := $(abspath $(BUILD))/abstract/axc_tile

# the platform sets its own list with '=', so the flops without a scan twin are barred here.
# Synthesis maps no flop to a scan flop; the scan swap after the floorplan makes every flop an
# SDFHx1, and from then on repair and the ECOs may size the scan flops (SDFHx1 to SDFHx4).
# The negative-edge scan flops stay barred.
TILE_SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7*

TILE_FLOW = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(ROOT)/flow/axc_tile/config.mk \
	AXC_ROOT=$(ROOT) \
	WORK_HOME=$(TILE_WORK) \
	FLOW_VARIANT=base \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(TILE_DONT_USE)" \
	$(if $(TILE_RTL),TILE_RTL="$(TILE_RTL)")

TILE_SESSION = cd $(TILE_WORK) && env AXC_ROOT=$(ROOT) RESULTS=$(TILE_RESULTS) \
	OUT=$(TILE_OUT) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 QT_QPA_PLATFORM=offscreen \
	$(OPENROAD) -threads $(NUM_CORES) -no_init -exit

.PHONY: all
all: tile-place tile-report

.PHONY: tile-synth tile-floorplan tile-place tile-gp
tile-synth:
	$(TILE_FLOW) DONT_USE_CELLS="$(TILE_SYNTH_DONT_USE)" synth
	mkdir -p $(TILE_OUT)
	$(TILE_SESSION) $(ROOT)/flow/common/count_cells.tcl 2>&1 | tee $(TILE_OUT)/cell_count.txt

tile-floorplan: tile-synth
	$(TILE_FLOW) floorplan

tile-gp: tile-floorplan
	$(TILE_FLOW) 3_3_place_gp

tile-place: tile-floorplan
	$(TILE_FLOW) place

# timing, congestion and a picture of the placed tile
.PHONY: tile-report
tile-report:
	mkdir -p $(TILE_OUT)
	$(TILE_SESSION) $(ROOT)/flow/common/place_report.tcl 2>&1 | tee $(TILE_OUT)/place_report.txt
	$(TILE_SESSION) $(ROOT)/flow/common/congestion.tcl 2>&1 | tee $(TILE_OUT)/congestion.txt

# small picture of a stage for runs/, e.g. make tile-picture PICTURE=runs/t03_tile_placed.png
PICTURE_STAGE ?= 3_place
PICTURE_WIDTH ?= 320
.PHONY: tile-picture
tile-picture:
	cd $(TILE_WORK) && env AXC_ROOT=$(ROOT) RESULTS=$(TILE_RESULTS) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
		QT_QPA_PLATFORM=offscreen PICTURE_STAGE=$(PICTURE_STAGE) PICTURE_WIDTH=$(PICTURE_WIDTH) \
		PICTURE=$(abspath $(PICTURE)) $(OPENROAD) -no_init -exit $(ROOT)/flow/common/picture.tcl

# one session a corner, so that each view keeps its own clock-to-output, the three side by side
ABSTRACT_THREADS ?= 4
.PHONY: tile-abstract
tile-abstract:
	mkdir -p $(TILE_ABSTRACT)
	@for corner in slow typical fast; do \
		( cd $(TILE_WORK) && env AXC_ROOT=$(ROOT) RESULTS=$(TILE_RESULTS) AXC_CORNER=$$corner \
			ABSTRACT=$(TILE_ABSTRACT) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
			$(OPENROAD) -threads $(ABSTRACT_THREADS) -no_init -exit $(ROOT)/flow/common/abstract.tcl \
			> $(TILE_ABSTRACT)/abstract_$$corner.log 2>&1; echo $$? > $(TILE_ABSTRACT)/abstract_$$corner.status ) & \
	done; wait; \
	status=0; for corner in slow typical fast; do \
		if [ "$$(cat $(TILE_ABSTRACT)/abstract_$$corner.status)" = 0 ]; then \
			grep '^abstract' $(TILE_ABSTRACT)/abstract_$$corner.log; \
		else \
			tail -n 20 $(TILE_ABSTRACT)/abstract_$$corner.log; status=1; \
		fi; \
	done; exit $$status

# checks
.PHONY: ci-tile check-floorplan test-check-floorplan
# an SDC line that matches nothing shows only as a warning of the timer
SDC_WARNINGS := \[WARNING STA-[0-9]+\] .*(not found|no valid objects|matches no|no objects)

# the flow SDC and the two modes' SDCs, side by side
ci-tile: tile-gp
	mkdir -p $(TILE_OUT)
	@for mode in flow func shift; do \
		( export CI_MODE=$$mode; $(TILE_SESSION) $(ROOT)/flow/common/ci_checks.tcl > $(TILE_OUT)/ci_checks_$$mode.txt 2>&1; \
			echo $$? > $(TILE_OUT)/ci_checks_$$mode.status ) & \
	done; wait; \
	status=0; rm -f $(TILE_OUT)/ci_checks.txt; for mode in flow func shift; do \
		cat $(TILE_OUT)/ci_checks_$$mode.txt | tee -a $(TILE_OUT)/ci_checks.txt; \
		[ "$$(cat $(TILE_OUT)/ci_checks_$$mode.status)" = 0 ] || status=1; \
	done; exit $$status
	@if grep -HE '$(SDC_WARNINGS)' $(TILE_OUT)/ci_checks.txt $(TILE_LOGS)/[123]_*.log | grep -v 'STA-1111'; then \
		echo "FAIL sdc: constraints that match nothing"; exit 1; \
	fi
	@echo "PASS sdc: every constraint matches"
	$(MAKE) --no-print-directory check-floorplan LAYOUT_STAGE=3_3_place_gp

LAYOUT_STAGE ?= 3_place

check-floorplan:
	cd $(TILE_WORK) && env AXC_ROOT=$(ROOT) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
		CHECK_FLOORPLAN=$(TILE_RESULTS)/2_1_floorplan.odb \
		CHECK_LAYOUT=$(TILE_RESULTS)/$(LAYOUT_STAGE).odb \
		CHECK_CONFIG=$(ROOT)/flow/axc_tile/config.mk \
		$(OPENROAD) -no_init -exit $(ROOT)/scripts/check_floorplan.tcl

# each bad case must be refused for its own fault
FLOORPLAN_CASES := \
	misaligned_pin:floorplan_misaligned_pin.def:$(ROOT)/flow/axc_tile/config.mk:alignment:ctl_out[0] \
	max_layer:floorplan_misaligned_pin.def:$(ROOT)/tests/cases/floorplan_max_layer.mk:layers:MAX_ROUTING_LAYER \
	small_outline:floorplan_misaligned_pin.def:$(ROOT)/flow/axc_tile/config.mk:outline:die

test-check-floorplan:
	@for case in $(FLOORPLAN_CASES); do \
		IFS=: read -r name layout config fault detail <<< "$$case"; \
		log=$$(mktemp); \
		if env PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
			CHECK_FLOORPLAN=$(ROOT)/tests/cases/$$layout CHECK_LAYOUT=$(ROOT)/tests/cases/$$layout \
			CHECK_CONFIG=$$config \
			$(OPENROAD) -no_init -exit $(ROOT)/scripts/check_floorplan.tcl >$$log 2>&1; then \
			echo "$$name: passed the floorplan check"; cat $$log; rm -f $$log; exit 1; \
		fi; \
		if ! grep -F "FAIL $$fault:" $$log | grep -qF "$$detail"; then \
			echo "$$name: refused, but not for $$fault ($$detail)"; cat $$log; rm -f $$log; exit 1; \
		fi; \
		grep -F "FAIL $$fault:" $$log; rm -f $$log; \
		echo "$$name: refused as expected"; \
	done

# the array's outline against its frozen figures, and a die one column of sites wider that it
# must refuse
ARRAY_OUTLINE_STAGE ?= 6_final
.PHONY: check-floorplan-array test-check-floorplan-array
check-floorplan-array:
	env PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 CHECK_LEVEL=array \
		CHECK_LAYOUT=$(ARRAY_RESULTS)/$(ARRAY_OUTLINE_STAGE).odb \
		$(OPENROAD) -no_init -exit $(ROOT)/scripts/check_floorplan.tcl

test-check-floorplan-array:
	@log=$$(mktemp); \
	if env PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 CHECK_LEVEL=array \
		CHECK_LAYOUT=$(ROOT)/tests/cases/floorplan_array_wide.def \
		$(OPENROAD) -no_init -exit $(ROOT)/scripts/check_floorplan.tcl >$$log 2>&1; then \
		echo "wide array: passed the floorplan check"; cat $$log; rm -f $$log; exit 1; \
	fi; \
	if ! grep -q '^FAIL outline: .*axc_array die is' $$log; then \
		echo "wide array: refused, but not for its outline"; cat $$log; rm -f $$log; exit 1; \
	fi; \
	grep '^FAIL outline' $$log; rm -f $$log; echo "wide array: refused as expected"

# four-state reset simulation, and the bad case it must refuse
.PHONY: check-reset-x test-check-reset-x
check-reset-x:
	BUILD=$(abspath $(BUILD)) scripts/check_reset_x.sh rtl

test-check-reset-x:
	rm -rf $(BUILD)/reset_x_fault
	mkdir -p $(BUILD)/reset_x_fault
	cp -r rtl $(BUILD)/reset_x_fault/rtl
	patch -d $(BUILD)/reset_x_fault -p1 < tests/cases/reset_x_gate_without_reset.patch
	@if BUILD=$(abspath $(BUILD))/reset_x_fault scripts/check_reset_x.sh $(BUILD)/reset_x_fault/rtl > $(BUILD)/reset_x_fault/check.log 2>&1; then \
		echo "gate without reset: passed the reset check"; exit 1; \
	fi
	@grep '^unknown' $(BUILD)/reset_x_fault/check.log
	@echo "gate without reset: refused as expected"

# sign-off groups that need no layout
SIGNOFF_CORES ?= 8
.PHONY: ci-function ci-function-eco
ci-function:
	signoff run signoff/axc_tile.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci_tile_function
	signoff run signoff/axc_array.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci_array_function

# the same groups of release 1.1's ECO levels, on the patched copies of RTL, model and bench
ci-function-eco: eco-source
	signoff run signoff/axc_tile_eco.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci_tile_eco_function
	signoff run signoff/axc_array_eco.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci_array_eco_function

# constraints and taps of both levels, on the placed tile and the synthesized top, side by side
.PHONY: ci-early
ci-early:
	mkdir -p $(BUILD)/signoff
	@( signoff run signoff/axc_tile.toml --early $(TILE_RESULTS)/3_3_place_gp.odb -j 4 --out $(BUILD)/signoff/ci_tile_early \
		> $(BUILD)/signoff/ci_tile_early.log 2>&1; echo $$? > $(BUILD)/signoff/ci_tile_early.status ) & \
	( signoff run signoff/axc_array.toml --early $(ARRAY_RESULTS)/1_2_yosys.v -j 4 --out $(BUILD)/signoff/ci_array_early \
		> $(BUILD)/signoff/ci_array_early.log 2>&1; echo $$? > $(BUILD)/signoff/ci_array_early.status ) & \
	wait; status=0; for level in tile array; do \
		cat $(BUILD)/signoff/ci_$${level}_early.log; \
		[ "$$(cat $(BUILD)/signoff/ci_$${level}_early.status)" = 0 ] || status=1; \
	done; exit $$status

# the layout part of the test command: the tile through global placement with its checks
# (constraints, supplies, floorplan), then the scan shift and threshold share beside the
# views from that placement, then the top's synthesis and the early sign-off of both
.PHONY: ci-layout ci-tile-checks ci-reset
ci-layout:
	mkdir -p $(BUILD)/ci
	$(MAKE) --no-print-directory ci-tile test-check-floorplan test-check-floorplan-array
	@( $(MAKE) --no-print-directory ci-tile-checks > $(BUILD)/ci/tile_checks.log 2>&1; echo $$? > $(BUILD)/ci/tile_checks.status ) & \
	( $(MAKE) --no-print-directory tile-abstract ABSTRACT_STAGE=3_3_place_gp ABSTRACT_THREADS=3 \
		> $(BUILD)/ci/abstract.log 2>&1; echo $$? > $(BUILD)/ci/abstract.status ) & \
	wait; status=0; for part in tile_checks abstract; do \
		cat $(BUILD)/ci/$$part.log; [ "$$(cat $(BUILD)/ci/$$part.status)" = 0 ] || status=1; \
	done; exit $$status
	$(MAKE) --no-print-directory synth-array
	$(MAKE) --no-print-directory ci-early

ci-tile-checks:
	$(MAKE) --no-print-directory check-scan-shift check-vt-share test-check-scan-shift test-check-vt-share CHECK_STAGE=3_3_place_gp

ci-reset:
	$(MAKE) --no-print-directory check-reset-x test-check-reset-x eco-check-reset-x check-interface test-check-interface \
		test-eco-markers

# The test command: four parts side by side, each with its own log, printed in turn at the
# end: sign-off's function groups on both levels of release 1.0, the same on release 1.1's ECO
# levels, the four-state reset simulation with the interface check, and the layout part. Each
# function part takes 4 threads and the tile flow 8.
CI_LOG = $(BUILD)/ci
.PHONY: ci
ci:
	rm -rf $(CI_LOG)
	mkdir -p $(CI_LOG) $(BUILD)/signoff
	@start=$$(date +%s); \
	for part in function function-eco reset layout; do \
		target=ci-$$part; case $$part in function*) target="ci-$$part SIGNOFF_CORES=4";; esac; \
		( begin=$$(date +%s); $(MAKE) --no-print-directory $$target > $(CI_LOG)/$$part.log 2>&1; \
			echo $$? > $(CI_LOG)/$$part.status; \
			echo "$$part: $$(( $$(date +%s) - begin )) s" > $(CI_LOG)/$$part.time ) & \
	done; wait; \
	status=0; for part in function function-eco reset layout; do \
		echo "==== $$part ($$(cat $(CI_LOG)/$$part.time), exit $$(cat $(CI_LOG)/$$part.status))"; \
		cat $(CI_LOG)/$$part.log; \
		[ "$$(cat $(CI_LOG)/$$part.status)" = 0 ] || status=1; \
	done; \
	echo "ci: $$(( $$(date +%s) - start )) s, exit $$status"; exit $$status

.PHONY: clean-tile
clean-tile:
	rm -rf $(TILE_WORK)

-include flow/axc_array/array.mk
-include flow/axc_tile/backend.mk
-include flow/common/checks.mk
-include flow/common/signoff.mk
-include flow/common/signoff_checks.mk
-include flow/common/handoff.mk
-include flow/common/interface.mk
-include flow/common/picture.mk
-include flow/common/eco.mk
