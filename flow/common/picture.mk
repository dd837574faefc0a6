# the routed tile with its units in colour, e.g. make tile-unit-picture PICTURE=runs/r1_tile_units.png
UNIT_PICTURE_WORK ?= $(abspath $(BUILD))/unit_picture
UNIT_PICTURE_WIDTH ?= 520
UNIT_PICTURE_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
UNIT_PICTURE_RESULTS ?= $(TILE_RESULTS)
# e.g. UNIT_PICTURE_MARK='adapt_hold' marks the ECO's cells
UNIT_PICTURE_MARK ?=

.PHONY: tile-unit-picture
tile-unit-picture: PICTURE ?= runs/tile_units.png
tile-unit-picture:
	mkdir -p $(UNIT_PICTURE_WORK)
	cd $(UNIT_PICTURE_WORK) && env PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 RESULTS=$(UNIT_PICTURE_RESULTS) \
		UNIT_CELLS=$(UNIT_PICTURE_WORK)/cells.txt $(OPENROAD) -no_init -exit $(ROOT)/flow/common/unit_picture.tcl \
		> $(UNIT_PICTURE_WORK)/cells.log 2>&1 || { tail -n 20 $(UNIT_PICTURE_WORK)/cells.log; exit 1; }
	$(UNIT_PICTURE_PYTHON) $(ROOT)/scripts/unit_picture.py --width $(UNIT_PICTURE_WIDTH) \
		$(if $(UNIT_PICTURE_MARK),--mark '$(UNIT_PICTURE_MARK)') $(UNIT_PICTURE_WORK)/cells.txt $(abspath $(PICTURE)) | tee $(UNIT_PICTURE_WORK)/units.txt

# the routed array with tiles, pins, top cells, clock wires and straps, e.g. make array-picture PICTURE=runs/r2_array_routed.png
ARRAY_PICTURE_WORK ?= $(abspath $(BUILD))/array_picture
ARRAY_PICTURE_WIDTH ?= 900

.PHONY: array-picture
array-picture: PICTURE ?= runs/array_routed.png
array-picture:
	mkdir -p $(ARRAY_PICTURE_WORK)
	cd $(ARRAY_PICTURE_WORK) && env PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 RESULTS=$(ARRAY_RESULTS) \
		TILE_LEF=$(TILE_ABSTRACT)/axc_tile.lef ARRAY_SHAPES=$(ARRAY_PICTURE_WORK)/shapes.txt \
		$(OPENROAD) -no_init -exit $(ROOT)/flow/common/array_picture.tcl \
		> $(ARRAY_PICTURE_WORK)/shapes.log 2>&1 || { tail -n 20 $(ARRAY_PICTURE_WORK)/shapes.log; exit 1; }
	$(UNIT_PICTURE_PYTHON) $(ROOT)/scripts/array_picture.py --width $(ARRAY_PICTURE_WIDTH) \
		$(ARRAY_PICTURE_WORK)/shapes.txt $(abspath $(PICTURE)) | tee $(ARRAY_PICTURE_WORK)/counts.txt
