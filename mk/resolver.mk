# ============================================================================
# resolver.mk  Resolver lint, out-of-context timing and development test
# ============================================================================

RESOLVER_BUILD   = $(BUILD)/resolver
RESOLVER_SOURCES = rtl/common/l1t_pkg.sv \
                   rtl/gen/road_geometry_pkg.sv \
                   rtl/resolver/resolver_pkg.sv \
                   rtl/resolver/level_count.sv \
                   rtl/resolver/super_road.sv \
                   rtl/resolver/candidate_unit.sv \
                   rtl/resolver/select_bit.sv \
                   rtl/resolver/word_bit.sv \
                   rtl/resolver/pair_test.sv \
                   rtl/resolver/duplicate_tester.sv \
                   rtl/resolver/keep_step.sv \
                   rtl/resolver/keep_chain.sv \
                   rtl/resolver/rank_loop.sv \
                   rtl/resolver/road_word_selector.sv \
                   rtl/resolver/resolver.sv

.PHONY: resolver-lint resolver-ooc resolver resolver-sim resolver-records

# ---------------------------------------------------------------- lint
resolver-lint:
	verilator --lint-only -Wall rtl/resolver/resolver_lint.vlt $(RESOLVER_SOURCES) --top-module resolver
	verilator --lint-only -Wall -DSYNTHESIS rtl/resolver/resolver_lint.vlt rtl/core/ecp5_logic_cells.sv \
	    $(RESOLVER_SOURCES) --top-module resolver

# ---------------------------------------------------------------- out of context
# The resolver is timed alone at 127.5 MHz, a third above the core clock,
# inside a shell that registers every port and holds no logic cells. Four
# seeds run three at a time, and two of them must meet the clock.
RESOLVER_OOC_FREQ  = 127.5
RESOLVER_OOC_SEEDS = 1 2 3 4

$(RESOLVER_BUILD)/ooc/resolver_ooc.json: $(RESOLVER_SOURCES) tb/resolver_dev/resolver_ooc.sv
	mkdir -p $(@D)
	yosys -q -l $(@D)/synth.log \
	    -p "read_slang --keep-hierarchy rtl/core/ecp5_logic_cells.sv $^ --top resolver_ooc" \
	    -p "synth_ecp5 -top resolver_ooc -nowidelut -json $@" \
	    -p "tee -o $(@D)/resolver_ooc.stat stat"

# nextpnr stops with an error on a missed clock after writing its report, so
# the summary judges the reports, and a missing report fails it.
$(RESOLVER_BUILD)/ooc/routed: $(RESOLVER_BUILD)/ooc/resolver_ooc.json
	rm -f $@ $(@D)/seed*.report.json
	-printf '%s\n' $(RESOLVER_OOC_SEEDS) | xargs -P 3 -I SEED \
	    nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context \
	        --placer static --freq $(RESOLVER_OOC_FREQ) --seed SEED --json $< \
	        --report $(@D)/seedSEED.report.json -l $(@D)/seedSEED.pnr.log -q
	touch $@

resolver-ooc: $(RESOLVER_BUILD)/ooc/routed
	$(PYTHON) tb/resolver_dev/ooc_summary.py --frequency $(RESOLVER_OOC_FREQ) --ram-budget 4 \
	    --cell-budget 4000 --seeds-needed 2 $(RESOLVER_OOC_SEEDS:%=$(RESOLVER_BUILD)/ooc/seed%.report.json)

resolver: resolver-ooc

# ---------------------------------------------------------------- development test
# Segments of 60 consecutive frames from the model, every decision compared
# in its cycle.
RESOLVER_DEV_FRAMES ?= 60
RESOLVER_DEV_SEED   ?= 1

$(RESOLVER_BUILD)/dev/vectors/counts.hex: tb/resolver_dev/make_vectors.py $(wildcard tools/l1t/*.py)
	$(PYTHON) tb/resolver_dev/make_vectors.py --out $(@D) --records \
	    --frames $(RESOLVER_DEV_FRAMES) --seed $(RESOLVER_DEV_SEED)

$(RESOLVER_BUILD)/dev/verilator/resolver_dev_tb: $(RESOLVER_SOURCES) tb/resolver_dev/resolver_dev_tb.sv
	mkdir -p $(@D)
	verilator --binary --timing -j 4 -Wno-fatal --top-module resolver_dev_tb \
	    -Mdir $(@D) -o resolver_dev_tb $^ > $(RESOLVER_BUILD)/dev/verilator.log

resolver-sim: $(RESOLVER_BUILD)/dev/verilator/resolver_dev_tb $(RESOLVER_BUILD)/dev/vectors/counts.hex
	$< +vectors=$(RESOLVER_BUILD)/dev/vectors

# The chip records of every frame, printed by the testbench and compared
# with the generator's. A frame lost to a reset or left partial has no line.
resolver-records: $(RESOLVER_BUILD)/dev/verilator/resolver_dev_tb $(RESOLVER_BUILD)/dev/vectors/counts.hex
	$< +vectors=$(RESOLVER_BUILD)/dev/vectors +records | sed -n 's/^record //p' \
	    > $(RESOLVER_BUILD)/dev/records.txt
	grep -F -x -v -f $(RESOLVER_BUILD)/dev/vectors/records.txt $(RESOLVER_BUILD)/dev/records.txt \
	    > $(RESOLVER_BUILD)/dev/records.diff || true
	test ! -s $(RESOLVER_BUILD)/dev/records.diff || \
	    { echo "records differ from the model:"; head -5 $(RESOLVER_BUILD)/dev/records.diff; exit 1; }
	@echo "$$(wc -l < $(RESOLVER_BUILD)/dev/records.txt) frames of records equal to the model"

# ---------------------------------------------------------------- cell equivalence
# The pair test, the keep step, the select bit, the word bit and the level
# count are built from placed cells for synthesis and simulated in their
# plain forms, so the two forms of each are proved equal with the cells'
# library models.
RESOLVER_CELL_SOURCES = rtl/common/l1t_pkg.sv rtl/gen/road_geometry_pkg.sv rtl/resolver/resolver_pkg.sv \
                        rtl/resolver/pair_test.sv rtl/resolver/keep_step.sv rtl/resolver/select_bit.sv \
                        rtl/resolver/word_bit.sv rtl/resolver/level_count.sv rtl/resolver/super_road.sv
RESOLVER_CELL_BLOCKS  = pair_test:WRAP=0:36 pair_test:WRAP=1:36 keep_step::9 select_bit::14 word_bit::4 level_count::20 \
                        super_road::5

.PHONY: resolver-equiv

resolver-equiv:
	mkdir -p $(RESOLVER_BUILD)/equiv
	set -e; for entry in $(RESOLVER_CELL_BLOCKS); do \
	    block=$${entry%%:*}; rest=$${entry#*:}; parameter=$${rest%%:*}; cells=$${rest#*:}; \
	    option=$${parameter:+-G $$parameter}; \
	    yosys -q -l $(RESOLVER_BUILD)/equiv/$$block$${parameter#*=}.log \
	        -p "read_slang -U SYNTHESIS $(RESOLVER_CELL_SOURCES) --top $$block $$option" \
	        -p "select -assert-none t:LUT4" \
	        -p "rename $$block gold" \
	        -p "read_slang rtl/core/ecp5_logic_cells.sv $(RESOLVER_CELL_SOURCES) --top $$block $$option" \
	        -p "select -assert-count $$cells $$block/t:LUT4" \
	        -p "rename $$block gate" \
	        -p "read_verilog +/ecp5/common_sim.vh" \
	        -p "miter -equiv -make_assert gold gate miter" \
	        -p "hierarchy -top miter" \
	        -p "flatten" \
	        -p "proc" \
	        -p "sat -verify -prove-asserts miter" > /dev/null 2>&1 \
	        || { echo "$$block $$parameter: cell form differs from the plain form"; exit 1; }; \
	    echo "$$block $$parameter: cell form equal to the plain form"; \
	done
