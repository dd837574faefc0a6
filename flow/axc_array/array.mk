BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
ARRAY_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
ARRAY_CORES ?= 4
ARRAY_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

TILE_VIEWS ?= $(if $(TILE_ABSTRACT),$(TILE_ABSTRACT),$(abspath $(BUILD))/abstract/axc_tile)
TILE_LEF ?= $(TILE_VIEWS)/axc_tile.lef
TILE_LIB_SLOW ?= $(TILE_VIEWS)/axc_tile_slow.lib
TILE_LIB_TYPICAL ?= $(TILE_VIEWS)/axc_tile_typical.lib
TILE_LIB_FAST ?= $(TILE_VIEWS)/axc_tile_fast.lib
TILE_GDS ?= $(abspath $(BUILD))/axc_tile/results/asap7/axc_tile/base/6_final.gds

ARRAY_WORK := $(abspath $(BUILD))/axc_array
ARRAY_RESULTS := $(ARRAY_WORK)/results/asap7/axc_array/base
ARRAY_OUT := $(ARRAY_WORK)/out

# the platform sets its own list with '=', so the flops without a scan twin are barred here;
# synthesis maps no flop to a scan flop, and after the scan swap repair may size scan flops
ARRAY_SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
ARRAY_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7*

ARRAY_FLOW = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(ARRAY_ROOT)/flow/axc_array/config.mk \
	AXC_ROOT=$(ARRAY_ROOT) \
	WORK_HOME=$(ARRAY_WORK) \
	FLOW_VARIANT=base \
	NUM_CORES=$(ARRAY_CORES) \
	DONT_USE_CELLS="$(ARRAY_DONT_USE)" \
	TILE_LEF=$(abspath $(TILE_LEF)) \
	TILE_LIB_SLOW=$(abspath $(TILE_LIB_SLOW)) \
	TILE_LIB_TYPICAL=$(abspath $(TILE_LIB_TYPICAL)) \
	TILE_LIB_FAST=$(abspath $(TILE_LIB_FAST)) \
	TILE_GDS=$(abspath $(TILE_GDS))

ARRAY_SESSION = cd $(ARRAY_WORK) && env AXC_ROOT=$(ARRAY_ROOT) RESULTS=$(ARRAY_RESULTS) OUT=$(ARRAY_OUT) \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 TILE_LEF=$(abspath $(TILE_LEF)) \
	TILE_LIB_SLOW=$(abspath $(TILE_LIB_SLOW)) TILE_LIB_FAST=$(abspath $(TILE_LIB_FAST))

.PHONY: synth-array floorplan-array place-array report-array cts-array grt-array route-array array-power-sources final-array clean-array

$(TILE_LEF) $(TILE_LIB_SLOW) $(TILE_LIB_FAST):
	@echo "$@ is missing: write the tile's views first (make tile-abstract)" >&2; exit 1

synth-array: $(TILE_LEF) $(TILE_LIB_SLOW) $(TILE_LIB_FAST)
	$(ARRAY_FLOW) DONT_USE_CELLS="$(ARRAY_SYNTH_DONT_USE)" synth

floorplan-array: synth-array
	$(ARRAY_FLOW) floorplan

place-array: floorplan-array
	$(ARRAY_FLOW) place
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) report-array

# slow-corner timing of the placed array in each mode, and a picture
report-array:
	mkdir -p $(ARRAY_OUT)
	for mode in func shift; do \
		$(ARRAY_SESSION) AXC_MODE=$$mode openroad -threads $(ARRAY_CORES) -no_init -exit \
			$(ARRAY_ROOT)/flow/axc_array/place_report.tcl 2>&1 | tee $(ARRAY_OUT)/place_$$mode.txt || exit 1; \
	done
	$(ARRAY_SESSION) openroad -no_init -exit $(ARRAY_ROOT)/flow/axc_array/placed_boxes.tcl > $(ARRAY_OUT)/placed_boxes.log 2>&1
	$(ARRAY_SESSION) $(ARRAY_PYTHON) $(ARRAY_ROOT)/flow/axc_array/place_image.py

# trunks, the top's tree and repair at both corners
cts-array: place-array
	$(ARRAY_FLOW) cts

grt-array: cts-array
	$(ARRAY_FLOW) grt

route-array: grt-array
	$(ARRAY_FLOW) route

# fill, extraction and the final report; the merge takes the tile as a macro, so the
# array's GDS waits for the tile's
final-array: route-array
	$(ARRAY_FLOW) $(ARRAY_WORK)/logs/asap7/axc_array/base/6_report.log
	$(ARRAY_SESSION) BOXES_STAGE=6_final openroad -no_init -exit $(ARRAY_ROOT)/flow/axc_array/placed_boxes.tcl \
		> $(ARRAY_OUT)/routed_boxes.log 2>&1
	$(ARRAY_SESSION) BOXES_STAGE=6_final IMAGE=$(ARRAY_OUT)/axc_array_routed.png $(ARRAY_PYTHON) $(ARRAY_ROOT)/flow/axc_array/place_image.py
	@test -f $(TILE_GDS) || { echo "$(TILE_GDS) is missing: the array's GDS waits for the tile's (make tile-final)" >&2; exit 1; }
	$(ARRAY_FLOW) finish

# bump feed points for sign-off's IR check, from the floorplan; the committed file must equal
# the one written here, and UPDATE=1 replaces it
ARRAY_POWER_SOURCES := $(ARRAY_ROOT)/signoff/axc_array_power.toml
array-power-sources:
	mkdir -p $(ARRAY_OUT)
	$(ARRAY_SESSION) SOURCES_DB=$(ARRAY_RESULTS)/2_floorplan.odb SOURCES_OUT=$(ARRAY_OUT)/axc_array_power.toml \
		openroad -no_init -exit $(ARRAY_ROOT)/scripts/bump_sources.tcl 2>&1 | grep '^bump sources'
	$(if $(UPDATE),cp $(ARRAY_OUT)/axc_array_power.toml $(ARRAY_POWER_SOURCES))
	@cmp -s $(ARRAY_OUT)/axc_array_power.toml $(ARRAY_POWER_SOURCES) || { \
		echo "FAIL power sources: $(ARRAY_POWER_SOURCES) differs from the floorplan's (make array-power-sources UPDATE=1)"; exit 1; }
	@echo "PASS power sources: the committed bump map matches the floorplan"

clean-array:
	rm -rf $(ARRAY_WORK)
