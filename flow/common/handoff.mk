ARRAY_ABSTRACT := $(abspath $(BUILD))/abstract/axc_array
HANDOFF := $(abspath $(BUILD))/handoff
HANDOFF_SIGNOFF ?= $(abspath $(BUILD))/signoff
VIEW_CORNERS := slow typical fast
ARRAY_VIEWS := $(ARRAY_ABSTRACT)/axc_array.lef \
	$(foreach corner,$(VIEW_CORNERS),$(ARRAY_ABSTRACT)/axc_array_$(corner).lib $(ARRAY_ABSTRACT)/axc_array_$(corner)_nominal.lib)

.PHONY: array-views check-views-array test-check-views-array handoff

# array views, one session a corner; make -j2 runs two side by side
array-views: $(ARRAY_VIEWS)

$(ARRAY_ABSTRACT)/axc_array_%.lib: $(ARRAY_RESULTS)/6_final.odb $(TILE_ABSTRACT)/axc_tile.lef \
		$(TILE_ABSTRACT)/axc_tile_%.lib $(TILE_ABSTRACT)/axc_tile_%_nominal.lib \
		$(if $(wildcard $(ARRAY_RESULTS)/6_final.spef),,$(FLAT_OUT)/axc_array.v)
	mkdir -p $(ARRAY_ABSTRACT)
	env AXC_ROOT=$(ROOT) RESULTS=$(ARRAY_RESULTS) ARRAY_SPEF=$(ARRAY_FINAL_SPEF) TILE_VIEWS=$(TILE_ABSTRACT) \
		AXC_CORNER=$* ABSTRACT=$(ARRAY_ABSTRACT) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
		$(OPENROAD) -threads $(ABSTRACT_THREADS) -no_init -exit $(ROOT)/flow/common/array_abstract.tcl \
		> $(ARRAY_ABSTRACT)/abstract_$*.log 2>&1 \
		|| { rm -f $@; tail -n 20 $(ARRAY_ABSTRACT)/abstract_$*.log; exit 1; }
	@grep '^abstract' $(ARRAY_ABSTRACT)/abstract_$*.log

# written by the session of their corner
$(ARRAY_ABSTRACT)/axc_array_%_nominal.lib: $(ARRAY_ABSTRACT)/axc_array_%.lib
	@test -f $@

$(ARRAY_ABSTRACT)/axc_array.lef: $(ARRAY_ABSTRACT)/axc_array_slow.lib
	@test -f $@

# the array's views against flat timing of the top and its twelve tiles, each corner with
# and without the derates, the three corners' views and then the six sessions side by side
# (about 3 GB each)
VIEWS_ARRAY_OUT := $(SIGNOFF_CHECK_OUT)/views_array
VIEWS_ARRAY_ENV = $(FLAT_ENV) VIEWS_LEVEL=array

check-views-array: flat-netlists
	$(MAKE) --no-print-directory -j 3 array-views
	rm -rf $(VIEWS_ARRAY_OUT)
	mkdir -p $(VIEWS_ARRAY_OUT)
	@for corner in $(VIEW_CORNERS); do \
		for derate in on off; do \
			$(VIEWS_ARRAY_ENV) VIEWS_DIR=$(ARRAY_ABSTRACT) VIEWS_CORNER=$$corner VIEWS_DERATE=$$derate \
				VIEWS_OUT=$(VIEWS_ARRAY_OUT)/$${corner}_$$derate \
				$(FLAT_SESSION) $(ROOT)/scripts/check_views.tcl > $(VIEWS_ARRAY_OUT)/views_$${corner}_$$derate.log 2>&1 & \
		done; \
	done; wait
	@status=0; for corner in $(VIEW_CORNERS); do for derate in on off; do \
		log=$(VIEWS_ARRAY_OUT)/views_$${corner}_$$derate.log; \
		grep -E '^(views |VIEWS)' $$log || { tail -n 20 $$log; status=1; }; \
		grep -q '^VIEWS PASS' $$log || status=1; \
		grep -c '^FAIL' $$log | sed 's/^/failures: /'; \
		grep -m 10 '^FAIL' $$log || true; \
	done; done; exit $$status

# The slow view with dec_valid[0]'s clock-to-output arcs 20 ps late, with the derates, checked
# beside the view as written: that arc must fail, 20 ps more pessimistic than the view as
# written (and its earliest arc 20 ps more optimistic), and every other arc keeps its error.
# The view as written need not pass, only be checked in full and not fail on that arc, so the
# case still tests the check when other arcs of the views fail.
VIEWS_ARRAY_CASE := $(SIGNOFF_CHECK_OUT)/views_array_raised
VIEWS_ARRAY_CASES := raised:slow:dec_valid[0]:delay:20

test-check-views-array: flat-netlists $(ARRAY_VIEWS)
	rm -rf $(VIEWS_ARRAY_CASE)
	@for case in $(VIEWS_ARRAY_CASES); do \
		IFS=: read -r name corner pin kind change <<< "$$case"; \
		mkdir -p $(VIEWS_ARRAY_CASE)/$$name/written $(VIEWS_ARRAY_CASE)/$$name/bad; \
		cp $(ARRAY_ABSTRACT)/axc_array_$$corner.lib $(VIEWS_ARRAY_CASE)/$$name/written/; \
		tclsh $(ROOT)/tests/cases/views_raise_arc.tcl $(ARRAY_ABSTRACT)/axc_array_$$corner.lib \
			$(VIEWS_ARRAY_CASE)/$$name/bad/axc_array_$$corner.lib $$pin $$change $$kind || exit 1; \
		for view in written bad; do \
			{ $(VIEWS_ARRAY_ENV) VIEWS_DIR=$(VIEWS_ARRAY_CASE)/$$name/$$view VIEWS_CORNER=$$corner VIEWS_DERATE=on \
				VIEWS_OUT=$(VIEWS_ARRAY_CASE)/$$name/$$view \
				$(FLAT_SESSION) $(ROOT)/scripts/check_views.tcl > $(VIEWS_ARRAY_CASE)/$$name/$$view/check.log 2>&1; \
			echo $$? > $(VIEWS_ARRAY_CASE)/$$name/$$view/status; } & \
		done; wait; \
	done
	@for case in $(VIEWS_ARRAY_CASES); do \
		IFS=: read -r name corner pin kind change <<< "$$case"; \
		dir=$(VIEWS_ARRAY_CASE)/$$name; \
		if ! grep -q '^VIEWS ' $$dir/written/check.log; then \
			echo "$$name: the view as written could not be checked"; tail -n 20 $$dir/written/check.log; exit 1; \
		fi; \
		if [ "$$(cat $$dir/bad/status)" = 0 ]; then \
			echo "$$name: passed the views check"; grep -E '^(views |VIEWS)' $$dir/bad/check.log; exit 1; \
		fi; \
		case $$kind in \
			delay) key="output:$$pin:clk"; key2="output_hold:$$pin:clk"; message="FAIL arc $${corner}_derate_on output $$pin clk: view";; \
			hold) key="hold:$$pin:clk"; key2=none; message="FAIL hold $${corner}_derate_on hold $$pin clk: view";; \
		esac; \
		if grep -qF -e "$$message" $$dir/written/check.log; then \
			echo "$$name: the view as written fails on $$pin already"; exit 1; \
		fi; \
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

# Hand-off of both levels, each from its routed database, its views and sign-off's parasitics.
# The whole folder is written afresh, so that the manifest lists exactly what was built.
HANDOFF_LEVELS := axc_tile:$(TILE_RESULTS):$(TILE_ABSTRACT) axc_array:$(ARRAY_RESULTS):$(ARRAY_ABSTRACT)

handoff: $(ARRAY_VIEWS)
	@test -n "$(HANDOFF_RUN)" || { echo "FAIL handoff: name the run, e.g. make handoff HANDOFF_RUN=a10"; exit 1; }
	@status=0; for level in axc_tile axc_array; do for corner in SS TT FF; do \
		spef=$(HANDOFF_SIGNOFF)/$$level/parasitics/$$corner.spef; \
		test -s $$spef || { echo "FAIL handoff: no $$spef (make signoff-levels)"; status=1; }; \
	done; done; exit $$status
	rm -rf $(HANDOFF)
	@set -e; for entry in $(HANDOFF_LEVELS); do \
		IFS=: read -r level results views <<< "$$entry"; \
		out=$(HANDOFF)/$$level; \
		mkdir -p $$out; \
		cp $$results/6_final.gds $$out/$$level.gds; \
		cp $$views/$$level.lef $$out/; \
		for corner in $(VIEW_CORNERS); do cp $$views/$${level}_$$corner.lib $$views/$${level}_$${corner}_nominal.lib $$out/; done; \
		for corner in SS TT FF; do cp $(HANDOFF_SIGNOFF)/$$level/parasitics/$$corner.spef $$out/$${level}_$$corner.spef; done; \
		cp $(ROOT)/constraints/$${level}_func.sdc $(ROOT)/constraints/$${level}_shift.sdc $$out/; \
		log=$$(mktemp); \
		$(SIGNOFF_CHECK_ENV) WRITE_DB=$$results/6_final.odb WRITE_VERILOG=$$out/$$level.v \
			$(SIGNOFF_SESSION) $(ROOT)/scripts/flat_timing.tcl > $$log 2>&1 \
			|| { tail -n 20 $$log; rm -f $$log; echo "FAIL handoff: no netlist of $$level"; exit 1; }; \
		grep '^flat netlist' $$log; rm -f $$log; \
		grep -q 'SDFH' $$out/$$level.v || { echo "FAIL handoff: no scan flop in $$level.v"; exit 1; }; \
	done
	@commit=$$(git -C $(ROOT) rev-parse HEAD) && changes=$$(git -C $(ROOT) status --porcelain) || exit 1; \
	cd $(HANDOFF) && { \
		echo "# generated by flow/common/handoff.mk (make handoff)"; \
		echo "run $(HANDOFF_RUN)"; \
		echo "commit $$commit$${changes:+ dirty}"; \
		echo "bytes sha256 file"; \
		find . -type f ! -name MANIFEST | sed 's|^\./||' | sort | while read -r file; do \
			echo "$$(stat -c %s $$file) $$(sha256sum $$file | cut -d ' ' -f 1) $$file"; \
		done; \
	} > MANIFEST
	@sed -n '2,3p' $(HANDOFF)/MANIFEST
	@echo "handoff: $$(( $$(wc -l < $(HANDOFF)/MANIFEST) - 4 )) files in $(HANDOFF)"

# each tile's clk and ring_clk pin arrival from the array pins, without derates, one session a
# corner with the tile's view of that corner
.PHONY: array-clock-pins
array-clock-pins:
	mkdir -p $(ARRAY_ABSTRACT)
	@for corner in $(VIEW_CORNERS); do \
		env AXC_ROOT=$(ROOT) RESULTS=$(ARRAY_RESULTS) ARRAY_SPEF=$(ARRAY_FINAL_SPEF) TILE_VIEWS=$(TILE_ABSTRACT) \
			AXC_CORNER=$$corner PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
			$(OPENROAD) -threads 2 -no_init -exit $(ROOT)/flow/axc_array/tile_pin_arrival.tcl \
			> $(ARRAY_ABSTRACT)/tile_pin_arrival_$$corner.log 2>&1 & \
	done; wait; \
	status=0; for corner in $(VIEW_CORNERS); do \
		grep '^arrival' $(ARRAY_ABSTRACT)/tile_pin_arrival_$$corner.log \
			|| { tail -n 20 $(ARRAY_ABSTRACT)/tile_pin_arrival_$$corner.log; status=1; }; \
	done; exit $$status
