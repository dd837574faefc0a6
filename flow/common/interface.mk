INTERFACE_OUT ?= $(abspath $(BUILD))/checks/interface
INTERFACE_DOC ?= $(ROOT)/doc/interface.rst
# the description is that of release 1.1, whose RTL is the released one with the ECO patches
INTERFACE_RTL ?= $(ECO_SOURCE)/rtl
INTERFACE_CHECK = python3 $(ROOT)/scripts/check_interface.py --rtl $(INTERFACE_RTL)

.PHONY: check-interface test-check-interface
# port tables and register map of the interface description against the RTL
check-interface: eco-source
	rm -rf $(INTERFACE_OUT)/document
	mkdir -p $(INTERFACE_OUT)/document
	$(INTERFACE_CHECK) --doc $(INTERFACE_DOC) --work $(INTERFACE_OUT)/document 2>&1 | tee $(INTERFACE_OUT)/document/check.log

# reason each bad description must be refused for, and the other failures it may add
interface_port_width_reason := ^FAIL interface: Tile ports: line [0-9N]+: dec_soft is dec_soft\[38:0\] in the table, dec_soft\[39:0\] in axc_tile$$
interface_port_width_allowed := $(interface_port_width_reason)
interface_port_missing_reason := ^FAIL interface: Array ports: axc_array input trn_restart\[11:0\] is not in the table$$
interface_port_missing_allowed := $(interface_port_missing_reason)
interface_port_direction_reason := ^FAIL interface: Tile ports: line [0-9N]+: ring_ret_out is an input in the table, an output in axc_tile$$
interface_port_direction_allowed := $(interface_port_direction_reason)
interface_register_address_reason := ^FAIL interface: register ERR_CONFIG \(line [0-9N]+\): ADDR_ERR_CONFIG in axc_ring_core is 0x04, the table gives 0x07$$
interface_register_address_allowed := register ERR_CONFIG|: 0x04 reads 0x000[47]

# Failures of the real description are left out of the comparison, with line numbers masked
# because a case can move the rows below it.
define interface_case
rm -rf $(INTERFACE_OUT)/$(1)
mkdir -p $(INTERFACE_OUT)/$(1)/doc
cp $(INTERFACE_DOC) $(INTERFACE_OUT)/$(1)/doc/interface.rst
patch -s -d $(INTERFACE_OUT)/$(1) -p1 < $(ROOT)/tests/cases/$(1).patch
@if $(INTERFACE_CHECK) --doc $(INTERFACE_OUT)/$(1)/doc/interface.rst --work $(INTERFACE_OUT)/$(1) \
	> $(INTERFACE_OUT)/$(1)/check.log 2>&1; then \
	echo "$(1): passed the interface check"; cat $(INTERFACE_OUT)/$(1)/check.log; exit 1; \
fi
@{ grep '^FAIL' $(INTERFACE_OUT)/document/check.log || true; } | sed -E 's/line [0-9N]+/line N/g' | sort -u > $(INTERFACE_OUT)/$(1)/known.txt
@grep '^FAIL' $(INTERFACE_OUT)/$(1)/check.log | sed -E 's/line [0-9N]+/line N/g' | sort -u \
	| comm -23 - $(INTERFACE_OUT)/$(1)/known.txt > $(INTERFACE_OUT)/$(1)/new.txt
@if ! grep -Eq '$($(1)_reason)' $(INTERFACE_OUT)/$(1)/check.log \
	|| grep -Ev '$($(1)_allowed)' $(INTERFACE_OUT)/$(1)/new.txt | grep -q .; then \
	echo "$(1): refused, but not for its own fault alone"; cat $(INTERFACE_OUT)/$(1)/new.txt; exit 1; \
fi
@grep -E '$($(1)_reason)' $(INTERFACE_OUT)/$(1)/check.log
@echo "$(1): refused as expected"
endef

test-check-interface: eco-source
	rm -rf $(INTERFACE_OUT)/document
	mkdir -p $(INTERFACE_OUT)/document
	$(INTERFACE_CHECK) --doc $(INTERFACE_DOC) --work $(INTERFACE_OUT)/document > $(INTERFACE_OUT)/document/check.log 2>&1 || true
	@grep -q '^INTERFACE ' $(INTERFACE_OUT)/document/check.log || { \
		echo "real description: the check did not finish"; tail -n 20 $(INTERFACE_OUT)/document/check.log; exit 1; }
	$(call interface_case,interface_port_width)
	$(call interface_case,interface_port_missing)
	$(call interface_case,interface_port_direction)
	$(call interface_case,interface_register_address)
	@grep -q '^INTERFACE PASS$$' $(INTERFACE_OUT)/document/check.log || { \
		echo "real description: refused by the interface check"; grep '^FAIL' $(INTERFACE_OUT)/document/check.log; exit 1; }
	@echo "real description: passed the interface check"
