# ============================================================================
# resolver.mk  Resolver lint, out-of-context timing and development test
# ============================================================================

RESOLVER_BUILD   = $(BUILD)/resolver
RESOLVER_SOURCES = rtl/common/l1t_pkg.sv \
                   rtl/gen/road_geometry_pkg.sv \
                   rtl/resolver/resolver_pkg.sv \
                   rtl/resolver/candidate_extractor.sv \
                   rtl/resolver/duplicate_tester.sv \
                   rtl/resolver/keep_chain.sv \
                   rtl/resolver/road_word_selector.sv \
                   rtl/resolver/resolver.sv

.PHONY: resolver-lint resolver-ooc resolver-dev resolver-dev-block-order

# ---------------------------------------------------------------- lint
resolver-lint:
	verilator --lint-only -Wall rtl/resolver/resolver_lint.vlt $(RESOLVER_SOURCES) --top-module resolver

# ---------------------------------------------------------------- out of context
# The resolver is timed alone at 127 MHz, a third above the core clock.
RESOLVER_OOC_FREQ = 127

# Ports are registered by a shell, so the paths from the unit bundles are timed too.
$(RESOLVER_BUILD)/ooc/resolver.json: $(RESOLVER_SOURCES) tb/resolver_dev/resolver_ooc.sv
	mkdir -p $(@D)
	yosys -q -l $(@D)/synth.log \
	    -p "read_slang $^ --top resolver_ooc" \
	    -p "synth_ecp5 -top resolver_ooc -json $@" \
	    -p "tee -o $(@D)/resolver.stat stat"

$(RESOLVER_BUILD)/ooc/report.json: $(RESOLVER_BUILD)/ooc/resolver.json
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context \
	    --placer static --freq $(RESOLVER_OOC_FREQ) --seed 1 \
	    --json $< --report $@ -l $(@D)/pnr.log

resolver-ooc: $(RESOLVER_BUILD)/ooc/report.json
	$(PYTHON) tools/report_pnr.py --require-pass $<

# ---------------------------------------------------------------- development test
RESOLVER_DEV_FRAMES ?= 60
RESOLVER_DEV_SEED   ?= 1

$(RESOLVER_BUILD)/dev/vectors/counts.hex: tb/resolver_dev/make_vectors.py $(wildcard tools/l1t/*.py)
	$(PYTHON) tb/resolver_dev/make_vectors.py --out $(@D) \
	    --frames $(RESOLVER_DEV_FRAMES) --seed $(RESOLVER_DEV_SEED)

$(RESOLVER_BUILD)/dev/verilator/resolver_dev_tb: $(RESOLVER_SOURCES) tb/resolver_dev/resolver_dev_tb.sv
	verilator --binary --timing -j 0 -Wno-fatal --top-module resolver_dev_tb \
	    -Mdir $(@D) -o resolver_dev_tb $^ > $(RESOLVER_BUILD)/dev/verilator.log

resolver-dev: $(RESOLVER_BUILD)/dev/verilator/resolver_dev_tb $(RESOLVER_BUILD)/dev/vectors/counts.hex
	$< +vectors=$(RESOLVER_BUILD)/dev/vectors

# The same frames with the model's unit quota taken in block order
$(RESOLVER_BUILD)/dev/block_order/counts.hex: tb/resolver_dev/make_vectors.py $(wildcard tools/l1t/*.py)
	$(PYTHON) tb/resolver_dev/make_vectors.py --out $(@D) --block-order \
	    --frames $(RESOLVER_DEV_FRAMES) --seed $(RESOLVER_DEV_SEED)

resolver-dev-block-order: $(RESOLVER_BUILD)/dev/verilator/resolver_dev_tb $(RESOLVER_BUILD)/dev/block_order/counts.hex
	$< +vectors=$(RESOLVER_BUILD)/dev/block_order
