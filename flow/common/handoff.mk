ARRAY_ABSTRACT := $(abspath $(BUILD))/abstract/axc_array
PYTHON ?= python3
HANDOFF ?= $(abspath $(BUILD))/handoff
HANDOFF_SIGNOFF ?= $(abspath $(BUILD))/signoff
# sign-off's folder of a level is its name and this suffix (_eco for release 1.1's ECO levels)
HANDOFF_SIGNOFF_SUFFIX ?=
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

# port budgets resolved to numbers against the clock ports, one SDC a level, mode and corner,
# the twelve sessions side by side
HANDOFF_SDC := $(abspath $(BUILD))/handoff_sdc
HANDOFF_MODES := func shift
HANDOFF_CORNERS := SS:slow TT:typical FF:fast
KIT_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
	$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_2*)))

.PHONY: handoff-sdc check-handoff-load test-check-handoff-load

handoff-sdc:
	@test -n "$(HANDOFF_RUN)" || { echo "FAIL handoff-sdc: name the run, e.g. make handoff-sdc HANDOFF_RUN=r2"; exit 1; }
	rm -rf $(HANDOFF_SDC)
	@for entry in $(HANDOFF_LEVELS); do \
		IFS=: read -r level results views <<< "$$entry"; \
		mkdir -p $(HANDOFF_SDC)/$$level; \
		for mode in $(HANDOFF_MODES); do for pair in $(HANDOFF_CORNERS); do \
			IFS=: read -r corner view <<< "$$pair"; \
			case $$corner in SS) libs="$(call KIT_LIBS,SS)";; TT) libs="$(call KIT_LIBS,TT)";; FF) libs="$(call KIT_LIBS,FF)";; esac; \
			[ $$level = axc_array ] && libs="$$libs $(TILE_ABSTRACT)/axc_tile_$$view.lib"; \
			base=$(HANDOFF_SDC)/$$level/$${level}_$${mode}_$$corner; \
			{ env HANDOFF_SDC_SOURCE=$(ROOT)/constraints/$${level}_$$mode.sdc HANDOFF_SDC_OUT=$$base.sdc \
				HANDOFF_CORNER=$$corner HANDOFF_LIBS="$$libs" HANDOFF_ODB=$$results/6_final.odb \
				HANDOFF_SPEF=$(HANDOFF_SIGNOFF)/$$level$(HANDOFF_SIGNOFF_SUFFIX)/parasitics/$$corner.spef HANDOFF_RUN=$(HANDOFF_RUN) \
				$(OPENROAD) -threads 1 -no_init -exit $(ROOT)/scripts/handoff_sdc.tcl > $$base.log 2>&1; \
				echo $$? > $$base.status; } & \
		done; done; \
	done; wait
	@status=0; for log in $(HANDOFF_SDC)/*/*.log; do \
		grep -q '^handoff sdc' $$log && [ "$$(cat $${log%.log}.status)" = 0 ] \
			|| { tail -n 20 $$log; echo "FAIL handoff-sdc: $$(basename $${log%.log})"; status=1; }; \
		grep -E '^(reference|handoff sdc)' $$log | sed "s|^|$$(basename $${log%.log}): |"; \
	done; exit $$status

# Hand-off of both levels, each from its routed database, its views and sign-off's parasitics.
# The whole folder is written afresh, so that the manifest lists exactly what was built.
HANDOFF_LEVELS := axc_tile:$(TILE_RESULTS):$(TILE_ABSTRACT) axc_array:$(ARRAY_RESULTS):$(ARRAY_ABSTRACT)
# release 1.0's checksums, which the manifest compares its layout and the tile's views with
HANDOFF_BASE ?= runs/r1_checksums.txt
HANDOFF_BASE_NAME ?= release 1.0
# a hand-off from a checkout with changes is refused unless asked for, for trials
HANDOFF_DIRTY ?=

handoff: $(ARRAY_VIEWS)
	@test -n "$(HANDOFF_RUN)" || { echo "FAIL handoff: name the run, e.g. make handoff HANDOFF_RUN=r2"; exit 1; }
	@changes=$$(git -C $(ROOT) status --porcelain) || exit 1; \
	if [ -n "$$changes" ] && [ -z "$(HANDOFF_DIRTY)" ]; then \
		echo "$$changes"; echo "FAIL handoff: the checkout has changes (HANDOFF_DIRTY=1 for a trial)"; exit 1; \
	fi
	@status=0; for level in axc_tile axc_array; do \
		for corner in SS TT FF; do \
			spef=$(HANDOFF_SIGNOFF)/$$level$(HANDOFF_SIGNOFF_SUFFIX)/parasitics/$$corner.spef; \
			test -s $$spef || { echo "FAIL handoff: no $$spef (make signoff-levels)"; status=1; continue; }; \
			cmp -s $$spef $(HANDOFF_SIGNOFF)/$$level$(HANDOFF_SIGNOFF_SUFFIX)/parasitics/SS.spef \
				|| { echo "FAIL handoff: $$level's $$corner parasitics differ from SS, so one SPEF can't serve"; status=1; }; \
		done; \
	done; exit $$status
	$(MAKE) --no-print-directory handoff-sdc
	rm -rf $(HANDOFF)
	@set -e; for entry in $(HANDOFF_LEVELS); do \
		IFS=: read -r level results views <<< "$$entry"; \
		out=$(HANDOFF)/$$level; \
		mkdir -p $$out; \
		cp $$results/6_final.gds $$out/$$level.gds; \
		cp $$views/$$level.lef $$out/; \
		for corner in $(VIEW_CORNERS); do cp $$views/$${level}_$$corner.lib $$views/$${level}_$${corner}_nominal.lib $$out/; done; \
		cp $(HANDOFF_SIGNOFF)/$$level$(HANDOFF_SIGNOFF_SUFFIX)/parasitics/SS.spef $$out/$$level.spef; \
		cp $(HANDOFF_SDC)/$$level/*.sdc $$out/; \
		cp $$results/6_final.def $$out/$$level.def; \
		log=$$(mktemp); \
		$(SIGNOFF_CHECK_ENV) WRITE_DB=$$results/6_final.odb WRITE_VERILOG=$$out/$$level.v \
			$(SIGNOFF_SESSION) $(ROOT)/scripts/flat_timing.tcl > $$log 2>&1 \
			|| { tail -n 20 $$log; rm -f $$log; echo "FAIL handoff: no netlist of $$level"; exit 1; }; \
		grep '^flat netlist' $$log; rm -f $$log; \
		grep -q 'SDFH' $$out/$$level.v || { echo "FAIL handoff: no scan flop in $$level.v"; exit 1; }; \
	done
	@commit=$$(git -C $(ROOT) rev-parse HEAD) && changes=$$(git -C $(ROOT) status --porcelain) || exit 1; \
	test -s $(ROOT)/$(HANDOFF_BASE) || { echo "FAIL handoff: no $(HANDOFF_BASE)"; exit 1; }; \
	cd $(HANDOFF) && { \
		echo "# generated by flow/common/handoff.mk (make handoff)"; \
		echo "run $(HANDOFF_RUN)"; \
		echo "commit $$commit$${changes:+ dirty}"; \
		echo "# Each level has one SPEF, extracted with the kit's one RC set, which serves SS, TT and FF alike."; \
		echo "# The SDCs hold numbers, one a level, mode and corner; see their own first lines."; \
		echo "# content: sha256 of the file, for a GDS with the dates of its library and structures set to zero"; \
		echo "bytes sha256 content file"; \
		find . -type f ! -name MANIFEST | sed 's|^\./||' | sort | while read -r file; do \
			echo "$$(stat -c %s $$file) $$(sha256sum $$file | cut -d ' ' -f 1) $$($(PYTHON) $(ROOT)/scripts/content_sum.py $$file) $$file"; \
		done; \
		echo "# against $(HANDOFF_BASE_NAME) ($(HANDOFF_BASE))"; \
		$(PYTHON) $(ROOT)/scripts/content_sum.py --compare $(ROOT)/$(HANDOFF_BASE) .; \
	} > MANIFEST
	@sed -n '2,3p' $(HANDOFF)/MANIFEST
	@sed -n '/^# against/,$$p' $(HANDOFF)/MANIFEST
	@echo "handoff: $$(find $(HANDOFF) -type f ! -name MANIFEST | wc -l) files in $(HANDOFF)"
	$(MAKE) --no-print-directory check-handoff-load
	$(MAKE) --no-print-directory test-check-handoff-load

# content checksums of a build's layout and the tile's views, the base that a later hand-off
# compares with, e.g. make release-checksums HANDOFF_RUN=r1 CHECKSUMS=runs/r1_checksums.txt
CHECKSUM_FILES := axc_tile:def:$(TILE_RESULTS)/6_final.def axc_tile:gds:$(TILE_RESULTS)/6_final.gds \
	axc_array:def:$(ARRAY_RESULTS)/6_final.def axc_array:gds:$(ARRAY_RESULTS)/6_final.gds \
	axc_tile:lef:$(TILE_ABSTRACT)/axc_tile.lef \
	$(foreach corner,$(VIEW_CORNERS),axc_tile:$(corner).lib:$(TILE_ABSTRACT)/axc_tile_$(corner).lib \
		axc_tile:$(corner)_nominal.lib:$(TILE_ABSTRACT)/axc_tile_$(corner)_nominal.lib)

.PHONY: release-checksums
release-checksums:
	@test -n "$(HANDOFF_RUN)" && test -n "$(CHECKSUMS)" || { echo "FAIL release-checksums: give HANDOFF_RUN and CHECKSUMS"; exit 1; }
	@{ echo "# generated by flow/common/handoff.mk (make release-checksums) from the build of run $(HANDOFF_RUN)"; \
		echo "# content sha256 (a GDS with its dates set to zero) and the file's name in the hand-off"; \
		for entry in $(CHECKSUM_FILES); do \
			IFS=: read -r level kind path <<< "$$entry"; \
			case $$kind in def|gds|lef) name=$$level/$$level.$$kind;; *) name=$$level/$${level}_$$kind;; esac; \
			sum=$$($(PYTHON) $(ROOT)/scripts/content_sum.py $$path) || exit 1; \
			echo "$$sum $$name"; \
		done; } > $(CHECKSUMS).new && mv $(CHECKSUMS).new $(CHECKSUMS)
	@cat $(CHECKSUMS)

# Each level's hand-off in an empty folder of its own, with the checkout, the build and the
# sign-off tool's files hidden by empty mounts, timed in plain OpenSTA with the kit's Liberty,
# one session a level, mode and corner. Each fails on a message from the SDC, an unconstrained
# endpoint or a worst slack more than 1 ps from sign-off's on the same database and corner.
# The kit's clock gates give their falling arc a condition that holds while SE is 1, and
# OpenSTA then drops the gate's unconditional arc, so a gate held open in shift passes no
# rising edge. The run-time copies of the SEQ libraries lose that condition, as sign-off's do.
LOAD_SCRATCH ?= /tmp/axc_handoff_load
LOAD_HIDDEN = /opt/signoff $(ROOT) $(realpath $(BUILD)) $(abspath $(BUILD))
LOAD_TOLERANCE_NS := 0.001

define handoff_load
	rm -rf $(1); mkdir -p $(1)/empty $(1)/handoff
	cp -r $(2)/axc_tile $(2)/axc_array $(1)/handoff/
	cp $(ROOT)/scripts/handoff_load.tcl $(1)/handoff/
	@command -v unshare > /dev/null || { echo "FAIL check-handoff-load: no unshare to hide the checkout"; exit 1; }
	@mkdir -p $(1)/kit; for lib in $(filter %_SEQ_RVT_SS_nldm_220123.lib %_SEQ_LVT_SS_nldm_220123.lib %_SEQ_SLVT_SS_nldm_220123.lib \
			%_SEQ_RVT_TT_nldm_220123.lib %_SEQ_LVT_TT_nldm_220123.lib %_SEQ_SLVT_TT_nldm_220123.lib \
			%_SEQ_RVT_FF_nldm_220123.lib %_SEQ_LVT_FF_nldm_220123.lib %_SEQ_SLVT_FF_nldm_220123.lib,$(call KIT_LIBS,SS) $(call KIT_LIBS,TT) $(call KIT_LIBS,FF)); do \
		perl -0pe 's/(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";/$$1/g' $$lib > $(1)/kit/$$(basename $$lib); \
		[ $$(grep -c 'when : "(ENA) + (!ENA \* SE)"' $$lib) -gt $$(grep -c 'when : "(ENA) + (!ENA \* SE)"' $(1)/kit/$$(basename $$lib)) ] \
			|| { echo "FAIL check-handoff-load: no clock gate arc corrected in $$lib"; exit 1; }; \
	done; [ $$(ls $(1)/kit | wc -l) = 9 ] || { echo "FAIL check-handoff-load: not nine SEQ libraries"; exit 1; }
	@for level in axc_tile axc_array; do for mode in $(HANDOFF_MODES); do for pair in $(HANDOFF_CORNERS); do \
		IFS=: read -r corner view <<< "$$pair"; \
		case $$corner in SS) kit="$(call KIT_LIBS,SS)";; TT) kit="$(call KIT_LIBS,TT)";; FF) kit="$(call KIT_LIBS,FF)";; esac; \
		libs=$$(for lib in $$kit; do case $$lib in *_SEQ_*) echo $(1)/kit/$$(basename $$lib);; *) echo $$lib;; esac; done); \
		hide=""; hidden=""; for path in $(sort $(LOAD_HIDDEN)); do \
			for other in $$hidden; do case $$path/ in $$other/*) continue 2;; esac; done; \
			[ -e $$path ] && { hide="$$hide mount --bind $(1)/empty $$path &&"; hidden="$$hidden $$path"; }; \
		done; \
		{ env -i PATH=$$PATH HOME=$(1)/empty LOAD_LEVEL=$$level LOAD_MODE=$$mode LOAD_CORNER=$$corner LOAD_LIBS="$$libs" \
			unshare -m bash -c "$$hide cd $(1)/handoff && $(STA) -no_init -exit handoff_load.tcl" \
			> $(1)/$${level}_$${mode}_$$corner.log 2>&1; \
			echo $$? > $(1)/$${level}_$${mode}_$$corner.status; } & \
	done; done; done; wait
	@status=0; for level in axc_tile axc_array; do for mode in $(HANDOFF_MODES); do for pair in $(HANDOFF_CORNERS); do \
		IFS=: read -r corner view <<< "$$pair"; \
		log=$(1)/$${level}_$${mode}_$$corner.log; \
		if ! grep -q "^load $$level $$mode $$corner:" $$log || [ "$$(cat $${log%.log}.status)" != 0 ]; then \
			grep '^FAIL' $$log || tail -n 10 $$log; echo "FAIL load $$level $$mode $$corner"; status=1; continue; \
		fi; \
		for pair2 in max:setup min:hold; do \
			IFS=: read -r side check <<< "$$pair2"; \
			own=$$(awk -v side=$$side '$$1 == "slack" && $$5 == side { print $$6 }' $$log); \
			signoff=$$($(PYTHON) -c "import json, sys; print(json.load(open(sys.argv[1]))['figures'][sys.argv[2]])" \
				$(HANDOFF_SIGNOFF)/$$level$(HANDOFF_SIGNOFF_SUFFIX)/report.json $${check}_slack_$${mode}_$${corner}_ns) || { status=1; continue; }; \
			awk -v own="$$own" -v signoff="$$signoff" -v tolerance=$(LOAD_TOLERANCE_NS) -v label="$$level $$mode $$corner $$check" \
				'BEGIN { off = own - signoff; verdict = (own == "" || off > tolerance || off < -tolerance) ? "FAIL" : "PASS"; \
				printf "%s load %s: %.1f ps, sign-off %.1f ps, off by %+.2f ps\n", verdict, label, own * 1000, signoff * 1000, off * 1000; exit verdict == "FAIL" }' || status=1; \
		done; \
	done; done; done; exit $$status
endef

check-handoff-load:
	@grep -nE '^\s*(source|exec|open|load|package|read_)|::env|/opt/|/work/|/var/' $(HANDOFF)/*/*.sdc \
		&& { echo "FAIL check-handoff-load: a handed-off SDC reads or names something outside the hand-off"; exit 1; } || true
	$(call handoff_load,$(LOAD_SCRATCH)/handoff,$(HANDOFF))

# the hand-off as built, then two bad copies, each of which must be refused: the array's FF
# functional SDC with the early input delay of smp_data[149], on the worst hold path, 50 ps
# earlier, and the tile's SS functional SDC as it stands in constraints/, which sources the
# sign-off tool's helper
test-check-handoff-load:
	rm -rf $(LOAD_SCRATCH)/cases; mkdir -p $(LOAD_SCRATCH)/cases/moved $(LOAD_SCRATCH)/cases/source
	cp -r $(HANDOFF)/axc_tile $(HANDOFF)/axc_array $(LOAD_SCRATCH)/cases/moved/
	sh $(ROOT)/tests/cases/handoff_port_moved.sh $(LOAD_SCRATCH)/cases/moved/axc_array/axc_array_func_FF.sdc 'smp_data[149]' -50
	cp -r $(HANDOFF)/axc_tile $(HANDOFF)/axc_array $(LOAD_SCRATCH)/cases/source/
	cp $(ROOT)/constraints/axc_tile_func.sdc $(LOAD_SCRATCH)/cases/source/axc_tile/axc_tile_func_SS.sdc
	@for case in moved:axc_array:func:FF source:axc_tile:func:SS; do \
		IFS=: read -r name level mode corner <<< "$$case"; \
		$(MAKE) --no-print-directory check-handoff-load-case LOAD_CASE=$$name > $(LOAD_SCRATCH)/cases/$$name.log 2>&1 \
			&& { echo "FAIL test-check-handoff-load: $$name passed"; exit 1; }; \
		grep -E "^FAIL (load )?$$level $$mode $$corner|^FAIL sdc" $(LOAD_SCRATCH)/cases/$$name.log \
			|| { tail -n 20 $(LOAD_SCRATCH)/cases/$$name.log; echo "FAIL test-check-handoff-load: $$name refused, but not for $$level $$mode $$corner"; exit 1; }; \
		failed=$$(grep -oE '^FAIL (load )?axc_[a-z]+ [a-z]+ [A-Z]+' $(LOAD_SCRATCH)/cases/$$name.log | sed 's/^FAIL load /FAIL /' | sort -u | wc -l); \
		[ $$failed = 1 ] || { grep '^FAIL' $(LOAD_SCRATCH)/cases/$$name.log; echo "FAIL test-check-handoff-load: $$name failed $$failed sessions"; exit 1; }; \
		echo "$$name: refused as expected"; \
	done

.PHONY: check-handoff-load-case
check-handoff-load-case:
	$(call handoff_load,$(LOAD_SCRATCH)/cases/$(LOAD_CASE)/run,$(LOAD_SCRATCH)/cases/$(LOAD_CASE))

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
