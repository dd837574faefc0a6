# release 1.1's functional change, ADAPT_HOLD, as patches on copies of the released sources;
# rtl/, tb/ and model/ stay those of release 1.0
ECO_SOURCE := $(abspath $(BUILD))/eco/source
# in this order: the change, its core-side assertion, then model and bench
ECO_PATCHES := $(wildcard $(addprefix $(ROOT)/eco/adapt_hold_,rtl.patch assert.patch model.patch tb.patch))

.PHONY: eco-source
eco-source:
	rm -rf $(ECO_SOURCE).new
	mkdir -p $(ECO_SOURCE).new
	cp -r $(ROOT)/rtl $(ROOT)/tb $(ROOT)/model $(ECO_SOURCE).new/
	@for patch in $(ECO_PATCHES); do \
		patch -p1 --no-backup-if-mismatch --quiet -d $(ECO_SOURCE).new < $$patch \
			|| { echo "FAIL eco-source: $$patch does not apply"; exit 1; }; \
		echo "applied $$(basename $$patch)"; \
	done
	rm -rf $(ECO_SOURCE)
	mv $(ECO_SOURCE).new $(ECO_SOURCE)
