CHECK_STAGE ?= 3_place
CHECK_OUT ?= $(abspath $(BUILD))/checks
CHECK_DB = $(TILE_RESULTS)/$(CHECK_STAGE).odb
CHECK_ENV = env FLOW_HOME=$(FLOW_HOME) OPENROAD=$(OPENROAD)

.PHONY: check-scan-shift check-vt-share test-check-scan-shift test-check-vt-share
# gate-level shift through each chain of a tile stage
check-scan-shift:
	$(CHECK_ENV) $(ROOT)/scripts/check_scan_shift.sh $(CHECK_DB) $(CHECK_OUT)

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
