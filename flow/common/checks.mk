CHECK_STAGE ?= 3_place
CHECK_OUT ?= $(abspath $(BUILD))/checks
CHECK_DB = $(TILE_RESULTS)/$(CHECK_STAGE).odb
CHECK_ENV = env FLOW_HOME=$(FLOW_HOME) OPENROAD=$(OPENROAD)
ARRAY_CHECK_STAGE ?= 6_final
TILE_CHECK_STAGE ?= 6_final
ARRAY_CHECK_DB = $(ARRAY_RESULTS)/$(ARRAY_CHECK_STAGE).odb
TILE_CHECK_DB = $(TILE_RESULTS)/$(TILE_CHECK_STAGE).odb

.PHONY: check-scan-shift check-scan-shift-array check-vt-share
.PHONY: test-check-scan-shift test-check-scan-shift-array test-check-vt-share
# gate-level shift through each chain of a tile stage
check-scan-shift:
	$(CHECK_ENV) $(ROOT)/scripts/check_scan_shift.sh $(CHECK_DB) $(CHECK_OUT)

# the same through the array: the top's netlist with twelve of the tile's
check-scan-shift-array:
	$(CHECK_ENV) $(ROOT)/scripts/check_scan_shift_array.sh $(ARRAY_CHECK_DB) $(TILE_CHECK_DB) $(CHECK_OUT)

# share of each threshold flavour, SLVT at most 32%
check-vt-share:
	mkdir -p $(CHECK_OUT)
	env VT_DB=$(CHECK_DB) $(OPENROAD) -no_init -exit $(ROOT)/scripts/check_vt_share.tcl 2>&1 | tee $(CHECK_OUT)/vt_share.txt

# chain 3 cut in the middle: chain 3 alone must fail
test-check-scan-shift:
	rm -rf $(CHECK_OUT)/scan_cut
	mkdir -p $(CHECK_OUT)/scan_cut
	env CASE_DB=$(CHECK_DB) CASE_OUT=$(CHECK_OUT)/scan_cut/scan_cut.odb \
		$(OPENROAD) -no_init -exit $(ROOT)/tests/cases/scan_cut_chain.tcl 2>&1 | grep '^scan cut'
	@if $(CHECK_ENV) $(ROOT)/scripts/check_scan_shift.sh $(CHECK_OUT)/scan_cut/scan_cut.odb $(CHECK_OUT)/scan_cut \
		> $(CHECK_OUT)/scan_cut/check.log 2>&1; then \
		echo "cut chain: passed the scan check"; cat $(CHECK_OUT)/scan_cut/check.log; exit 1; \
	fi
	@if ! grep -q '^trace chain 3: FAIL .*already on chain 3$$' $(CHECK_OUT)/scan_cut/check.log \
		|| ! grep -q '^FAIL chain 3 on clk: .*never gives scan_in\[3\]' $(CHECK_OUT)/scan_cut/check.log \
		|| [ "$$(grep -c '^PASS chain ' $(CHECK_OUT)/scan_cut/check.log)" -ne 8 ]; then \
		echo "cut chain: refused, but not for chain 3 alone"; cat $(CHECK_OUT)/scan_cut/check.log; exit 1; \
	fi
	@grep -E '^(trace chain 3|trace unchained|FAIL|SCAN)' $(CHECK_OUT)/scan_cut/check.log
	@echo "cut chain: refused as expected"

# a bad case of the array, which must fail on its own chain alone, for its own fault:
# case script, chain, fault in the trace, fault in the shift
define scan_array_case
rm -rf $(CHECK_OUT)/$(1)
mkdir -p $(CHECK_OUT)/$(1)
env CASE_DB=$(ARRAY_CHECK_DB) CASE_OUT=$(CHECK_OUT)/$(1)/$(1).odb \
	$(OPENROAD) -no_init -exit $(ROOT)/tests/cases/$(1).tcl 2>&1 | grep '^scan '
@if $(CHECK_ENV) $(ROOT)/scripts/check_scan_shift_array.sh $(CHECK_OUT)/$(1)/$(1).odb $(TILE_CHECK_DB) \
	$(CHECK_OUT)/$(1) > $(CHECK_OUT)/$(1)/check.log 2>&1; then \
	echo "$(1): passed the array scan check"; cat $(CHECK_OUT)/$(1)/check.log; exit 1; \
fi
@if ! grep -q '^trace array chain $(2): FAIL .*$(3)' $(CHECK_OUT)/$(1)/check.log \
	|| ! grep -q '^FAIL chain $(2) on clk: .*$(4)' $(CHECK_OUT)/$(1)/check.log \
	|| [ "$$(grep -c '^PASS chain ' $(CHECK_OUT)/$(1)/check.log)" -ne 8 ]; then \
	echo "$(1): refused, but not for chain $(2) alone"; cat $(CHECK_OUT)/$(1)/check.log; exit 1; \
fi
@grep -E '^(trace array chain $(2)|trace array unchained|FAIL|SCAN)' $(CHECK_OUT)/$(1)/check.log
@echo "$(1): refused as expected"
endef

# chain 5 cut between two of the top's flops, which the shift sees; chain 6 through
# u_tile_6 ahead of u_tile_5, which shifts as far and only the trace sees
test-check-scan-shift-array:
	$(call scan_array_case,scan_cut_array_chain,5,already on chain 5$$,never gives scan_in\[5\])
	$(call scan_array_case,scan_swap_array_tiles,6,not every tile west to east$$,gives scan_in\[6\] after)

# every second LVT or RVT cell swapped to SLVT
test-check-vt-share:
	rm -rf $(CHECK_OUT)/vt_swap
	mkdir -p $(CHECK_OUT)/vt_swap
	env CASE_DB=$(CHECK_DB) CASE_OUT=$(CHECK_OUT)/vt_swap/vt_swap.odb \
		$(OPENROAD) -no_init -exit $(ROOT)/tests/cases/vt_share_slvt_swap.tcl 2>&1 | grep '^vt swap'
	@if env VT_DB=$(CHECK_OUT)/vt_swap/vt_swap.odb $(OPENROAD) -no_init -exit $(ROOT)/scripts/check_vt_share.tcl \
		> $(CHECK_OUT)/vt_swap/check.log 2>&1; then \
		echo "slvt swap: passed the vt check"; cat $(CHECK_OUT)/vt_swap/check.log; exit 1; \
	fi
	@grep '^FAIL slvt:' $(CHECK_OUT)/vt_swap/check.log || { \
		echo "slvt swap: refused, but not for its SLVT share"; cat $(CHECK_OUT)/vt_swap/check.log; exit 1; }
	@echo "slvt swap: refused as expected"
