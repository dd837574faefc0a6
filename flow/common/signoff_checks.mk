SIGNOFF_CHECK_OUT ?= $(abspath $(BUILD))/checks
SIGNOFF_THREADS ?= 3
STA ?= sta
CLOCK_STAGE ?= 6_final
VIEWS_STAGE ?= 6_final
CLOCK_CORNERS ?= slow typical fast
FLAT_CORNERS ?= slow fast
FLAT_OUT := $(SIGNOFF_CHECK_OUT)/flat
SIGNOFF_CHECK_ENV = env PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 AXC_ROOT=$(ROOT) STA=$(STA)
SIGNOFF_SESSION = $(OPENROAD) -threads $(SIGNOFF_THREADS) -no_init -exit
# OpenROAD links no netlist without a technology, so the flat sessions run in OpenSTA
FLAT_SESSION = $(STA) -threads $(SIGNOFF_THREADS) -no_init -exit

# the flow's parasitics when it wrote them, else extracted beside the netlist
TILE_FINAL_SPEF := $(if $(wildcard $(TILE_RESULTS)/6_final.spef),$(TILE_RESULTS)/6_final.spef,$(FLAT_OUT)/axc_tile.spef)
ARRAY_FINAL_SPEF := $(if $(wildcard $(ARRAY_RESULTS)/6_final.spef),$(ARRAY_RESULTS)/6_final.spef,$(FLAT_OUT)/axc_array.spef)
FLAT_ENV = $(SIGNOFF_CHECK_ENV) FLAT_ARRAY_V=$(FLAT_OUT)/axc_array.v FLAT_TILE_V=$(FLAT_OUT)/axc_tile.v \
	FLAT_ARRAY_SPEF=$(ARRAY_FINAL_SPEF) FLAT_TILE_SPEF=$(TILE_FINAL_SPEF)

.PHONY: check-clock-tile check-clock-array check-flat check-views flat-netlists
.PHONY: test-check-clock-tile test-check-views test-check-flat

# insertion and skew of the tile's trees, one session a corner
check-clock-tile:
	mkdir -p $(SIGNOFF_CHECK_OUT)
	@status=0; for corner in $(CLOCK_CORNERS); do \
		$(SIGNOFF_CHECK_ENV) CLOCK_DB=$(TILE_RESULTS)/$(CLOCK_STAGE).odb CLOCK_CORNER=$$corner \
			$(SIGNOFF_SESSION) $(ROOT)/scripts/check_clock_tree.tcl > $(SIGNOFF_CHECK_OUT)/clock_tile_$$corner.log 2>&1 || status=1; \
		grep -E '^(tile |FAIL|CLOCK TREE)' $(SIGNOFF_CHECK_OUT)/clock_tile_$$corner.log \
			|| { tail -n 20 $(SIGNOFF_CHECK_OUT)/clock_tile_$$corner.log; status=1; }; \
	done; exit $$status

# netlists of both routed levels for the flat sessions
flat-netlists: $(FLAT_OUT)/axc_tile.v $(FLAT_OUT)/axc_array.v

$(FLAT_OUT)/axc_tile.v: $(TILE_RESULTS)/6_final.odb
	mkdir -p $(FLAT_OUT)
	$(SIGNOFF_CHECK_ENV) WRITE_DB=$< WRITE_VERILOG=$@ $(if $(wildcard $(TILE_RESULTS)/6_final.spef),,WRITE_SPEF=$(TILE_FINAL_SPEF)) \
		$(SIGNOFF_SESSION) $(ROOT)/scripts/flat_timing.tcl > $(FLAT_OUT)/axc_tile_netlist.log 2>&1 \
		|| { rm -f $@; tail -n 20 $(FLAT_OUT)/axc_tile_netlist.log; exit 1; }

$(FLAT_OUT)/axc_array.v: $(ARRAY_RESULTS)/6_final.odb
	mkdir -p $(FLAT_OUT)
	$(SIGNOFF_CHECK_ENV) WRITE_DB=$< WRITE_VERILOG=$@ $(if $(wildcard $(ARRAY_RESULTS)/6_final.spef),,WRITE_SPEF=$(ARRAY_FINAL_SPEF)) \
		$(SIGNOFF_SESSION) $(ROOT)/scripts/flat_timing.tcl > $(FLAT_OUT)/axc_array_netlist.log 2>&1 \
		|| { rm -f $@; tail -n 20 $(FLAT_OUT)/axc_array_netlist.log; exit 1; }

# insertion and skew from the array's clock pins to every register, on the flat netlist
check-clock-array: flat-netlists
	@status=0; for corner in $(CLOCK_CORNERS); do \
		$(FLAT_ENV) CLOCK_LEVEL=array FLAT_CORNER=$$corner \
			$(FLAT_SESSION) $(ROOT)/scripts/check_clock_tree.tcl > $(FLAT_OUT)/clock_array_$$corner.log 2>&1 || status=1; \
		grep -E '^(array |flat|FAIL|FLAT)' $(FLAT_OUT)/clock_array_$$corner.log \
			|| { tail -n 20 $(FLAT_OUT)/clock_array_$$corner.log; status=1; }; \
	done; exit $$status

# flat timing across the hierarchy, one session a mode and corner
check-flat: flat-netlists
	@status=0; for mode in func shift; do for corner in $(FLAT_CORNERS); do \
		$(FLAT_ENV) FLAT_MODE=$$mode FLAT_CORNER=$$corner \
			$(FLAT_SESSION) $(ROOT)/scripts/flat_timing.tcl > $(FLAT_OUT)/flat_$${mode}_$$corner.log 2>&1 || status=1; \
		grep -E '^(array |flat|FAIL|FLAT)' $(FLAT_OUT)/flat_$${mode}_$$corner.log \
			|| { tail -n 20 $(FLAT_OUT)/flat_$${mode}_$$corner.log; status=1; }; \
	done; done; exit $$status

# the tile's views against the extracted tile, path by path, at each corner with the
# specification's derates (the views that carry the tile's variation) and without them (the
# nominal views), the six sessions side by side
VIEWS_RUNS := $(foreach corner,slow typical fast,$(corner):on $(corner):off)
check-views:
	rm -rf $(SIGNOFF_CHECK_OUT)/views
	mkdir -p $(SIGNOFF_CHECK_OUT)/views
	@for run in $(VIEWS_RUNS); do \
		IFS=: read -r corner derate <<< "$$run"; \
		mkdir -p $(SIGNOFF_CHECK_OUT)/views/$${corner}_$$derate; \
		$(SIGNOFF_CHECK_ENV) VIEWS_DIR=$(TILE_ABSTRACT) VIEWS_CORNER=$$corner VIEWS_DERATE=$$derate \
			VIEWS_DB=$(TILE_RESULTS)/$(VIEWS_STAGE).odb VIEWS_OUT=$(SIGNOFF_CHECK_OUT)/views/$${corner}_$$derate \
			$(OPENROAD) -threads 2 -no_init -exit $(ROOT)/scripts/check_views.tcl \
			> $(SIGNOFF_CHECK_OUT)/views/views_$${corner}_$$derate.log 2>&1 & \
	done; wait
	@status=0; for run in $(VIEWS_RUNS); do \
		IFS=: read -r corner derate <<< "$$run"; \
		log=$(SIGNOFF_CHECK_OUT)/views/views_$${corner}_$$derate.log; \
		grep -E '^(views |VIEWS)' $$log || { tail -n 20 $$log; status=1; }; \
		grep -q '^VIEWS PASS' $$log || status=1; \
		grep -c '^FAIL' $$log | sed 's/^/failures: /'; \
		grep -m 10 '^FAIL' $$log || true; \
	done; exit $$status

# one clk register behind five buffers: the tile's clk skew alone must fail
test-check-clock-tile:
	rm -rf $(SIGNOFF_CHECK_OUT)/clock_delay
	mkdir -p $(SIGNOFF_CHECK_OUT)/clock_delay
	env CASE_DB=$(TILE_RESULTS)/$(CLOCK_STAGE).odb CASE_OUT=$(SIGNOFF_CHECK_OUT)/clock_delay/$(CLOCK_STAGE).odb \
		$(OPENROAD) -no_init -exit $(ROOT)/tests/cases/clock_delay_chain.tcl 2>&1 | grep '^clock delay'
	@if $(SIGNOFF_CHECK_ENV) CLOCK_DB=$(SIGNOFF_CHECK_OUT)/clock_delay/$(CLOCK_STAGE).odb CLOCK_CORNER=slow \
		$(SIGNOFF_SESSION) $(ROOT)/scripts/check_clock_tree.tcl > $(SIGNOFF_CHECK_OUT)/clock_delay/check.log 2>&1; then \
		echo "delay chain: passed the clock tree check"; cat $(SIGNOFF_CHECK_OUT)/clock_delay/check.log; exit 1; \
	fi
	@if ! grep -q '^FAIL skew tile slow clk: ' $(SIGNOFF_CHECK_OUT)/clock_delay/check.log \
		|| grep '^FAIL' $(SIGNOFF_CHECK_OUT)/clock_delay/check.log | grep -qv '^FAIL skew tile slow clk: '; then \
		echo "delay chain: refused, but not for the skew of clk alone"; cat $(SIGNOFF_CHECK_OUT)/clock_delay/check.log; exit 1; \
	fi
	@grep -E '^(tile |FAIL)' $(SIGNOFF_CHECK_OUT)/clock_delay/check.log
	@echo "delay chain: refused as expected"

# Two bad views, each checked against the view as written:
# - the slow view with dec_valid's clock-to-output arcs 20 ps late, with the derates: that arc
#   must fail, 20 ps more pessimistic than the view as written (and its earliest arc 20 ps more
#   optimistic), and every other arc must keep its error;
# - the fast view with smp_data[0]'s hold arcs 8 ps short, with the derates: within 10 ps of the
#   tile, but optimistic on hold, so it must fail as optimistic on hold, and on that input alone.
VIEWS_CASE := $(SIGNOFF_CHECK_OUT)/views_raised
VIEWS_CASES := raised:slow:dec_valid:delay:20 short_hold:fast:smp_data[0]:hold:-8
test-check-views:
	rm -rf $(VIEWS_CASE)
	@for case in $(VIEWS_CASES); do \
		IFS=: read -r name corner pin kind change <<< "$$case"; \
		mkdir -p $(VIEWS_CASE)/$$name/written $(VIEWS_CASE)/$$name/bad; \
		cp $(TILE_ABSTRACT)/axc_tile_$$corner.lib $(VIEWS_CASE)/$$name/written/; \
		tclsh $(ROOT)/tests/cases/views_raise_arc.tcl $(TILE_ABSTRACT)/axc_tile_$$corner.lib \
			$(VIEWS_CASE)/$$name/bad/axc_tile_$$corner.lib $$pin $$change $$kind || exit 1; \
		for view in written bad; do \
			$(SIGNOFF_CHECK_ENV) VIEWS_DIR=$(VIEWS_CASE)/$$name/$$view VIEWS_CORNER=$$corner VIEWS_DERATE=on \
				VIEWS_DB=$(TILE_RESULTS)/$(VIEWS_STAGE).odb VIEWS_OUT=$(VIEWS_CASE)/$$name/$$view \
				$(OPENROAD) -threads 2 -no_init -exit $(ROOT)/scripts/check_views.tcl > $(VIEWS_CASE)/$$name/$$view/check.log 2>&1; \
			echo $$? > $(VIEWS_CASE)/$$name/$$view/status & \
		done; \
	done; wait
	@for case in $(VIEWS_CASES); do \
		IFS=: read -r name corner pin kind change <<< "$$case"; \
		dir=$(VIEWS_CASE)/$$name; \
		if [ "$$(cat $$dir/written/status)" != 0 ]; then \
			echo "$$name: the view as written failed"; grep '^FAIL' $$dir/written/check.log | head; exit 1; \
		fi; \
		if [ "$$(cat $$dir/bad/status)" = 0 ]; then \
			echo "$$name: passed the views check"; grep -E '^(views |VIEWS)' $$dir/bad/check.log; exit 1; \
		fi; \
		case $$kind in \
			delay) key="output:$$pin:clk"; key2="output_hold:$$pin:clk"; message="FAIL arc $${corner}_derate_on output $$pin clk: view";; \
			hold) key="hold:$$pin:clk"; key2=none; message="FAIL hold $${corner}_derate_on hold $$pin clk: view";; \
		esac; \
		grep -F -e "$$message" $$dir/bad/check.log || { \
			echo "$$name: refused, but not for $$pin"; grep '^FAIL' $$dir/bad/check.log | head; exit 1; }; \
		awk -v key="$$key" -v key2="$$key2" -v change="$$change" -v name="$$name" 'NR == FNR { written[$$1] = $$2; next } \
			!($$1 in written) { print name ": " $$1 " only with the bad view"; bad = 1; next } \
			{ moved = $$2 - written[$$1] } \
			$$1 == key { found = 1; printf "%s: %s %+.1f ps\n", name, key, moved; \
				if (moved - change > 5 || moved - change < -5) bad = 1; next } \
			$$1 == key2 { printf "%s: %s %+.1f ps\n", name, key2, moved; \
				if (moved + change > 5 || moved + change < -5) bad = 1; next } \
			moved > 0.5 || moved < -0.5 { print name ": " $$1 " moved by " moved " ps"; bad = 1 } \
			END { exit bad || !found }' $$dir/written/errors_$${corner}_derate_on.txt $$dir/bad/errors_$${corner}_derate_on.txt || { \
			echo "$$name: refused, but not for the arc of $$pin alone"; exit 1; }; \
		echo "$$name: refused as expected"; \
	done

# the tile with the same delay chain under all twelve instances: the array's clk skew must
# fail; the chain's new nets are in no SPEF, so a failure for their parasitics is allowed too
test-check-flat: flat-netlists
	rm -rf $(FLAT_OUT)/clock_delay
	mkdir -p $(FLAT_OUT)/clock_delay
	env CASE_DB=$(TILE_RESULTS)/6_final.odb CASE_OUT=$(FLAT_OUT)/clock_delay/6_final.odb \
		$(OPENROAD) -no_init -exit $(ROOT)/tests/cases/clock_delay_chain.tcl 2>&1 | grep '^clock delay'
	$(SIGNOFF_CHECK_ENV) WRITE_DB=$(FLAT_OUT)/clock_delay/6_final.odb WRITE_VERILOG=$(FLAT_OUT)/clock_delay/axc_tile.v \
		$(SIGNOFF_SESSION) $(ROOT)/scripts/flat_timing.tcl 2>&1 | grep '^flat netlist'
	@if $(FLAT_ENV) FLAT_TILE_V=$(FLAT_OUT)/clock_delay/axc_tile.v CLOCK_LEVEL=array FLAT_CORNER=slow \
		$(FLAT_SESSION) $(ROOT)/scripts/check_clock_tree.tcl > $(FLAT_OUT)/clock_delay/check.log 2>&1; then \
		echo "delay chain: passed the flat clock check"; cat $(FLAT_OUT)/clock_delay/check.log; exit 1; \
	fi
	@if ! grep -q '^FAIL skew array slow clk: ' $(FLAT_OUT)/clock_delay/check.log \
		|| grep '^FAIL' $(FLAT_OUT)/clock_delay/check.log | grep -qvE '^FAIL (skew array slow clk|parasitics): '; then \
		echo "delay chain: refused, but not for the skew of clk alone"; cat $(FLAT_OUT)/clock_delay/check.log; exit 1; \
	fi
	@grep -E '^(array |FAIL)' $(FLAT_OUT)/clock_delay/check.log
	@echo "delay chain: refused as expected"
