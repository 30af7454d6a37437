# ============================================================================
# ring.mk  Ring assembly out-of-context timing and model testbench
# ============================================================================

RING_BUILD   = $(BUILD)/ring
RING_SOURCES = rtl/common/l1t_pkg.sv \
               rtl/gen/default_tables_pkg.sv \
               rtl/core/ecp5_logic_cells.sv \
               rtl/core/slot_bit_read.sv \
               rtl/core/link_bit_map.sv \
               rtl/core/payload_bit_select.sv \
               rtl/core/ring_bit_address.sv \
               rtl/core/commit_tracker.sv \
               rtl/core/ring_builder.sv

.PHONY: ring-lint ring-equiv ring-ooc ring-dev ring

# ---------------------------------------------------------------- lint
ring-lint:
	verilator --lint-only -Wall rtl/core/core_lint.vlt $(RING_SOURCES) --top-module ring_builder
	verilator --lint-only -Wall -DSYNTHESIS rtl/core/core_lint.vlt $(RING_SOURCES) --top-module ring_builder

# ---------------------------------------------------------------- cell equivalence
# Each cell module is simulated in its plain form and synthesized from placed
# cells, so both forms are proved equal with the cells' library models.
RING_CELL_SOURCES = rtl/core/slot_bit_read.sv \
                    rtl/core/link_bit_map.sv \
                    rtl/core/payload_bit_select.sv \
                    rtl/core/ring_bit_address.sv

RING_CELL_BLOCKS  = slot_bit_read: payload_bit_select: ring_bit_address: \
                    link_bit_map:GROUP=1 link_bit_map:GROUP=3 link_bit_map:GROUP=5

ring-equiv:
	mkdir -p $(RING_BUILD)/equiv
	set -e; for entry in $(RING_CELL_BLOCKS); do \
	    block=$${entry%%:*}; parameter=$${entry#*:}; option=$${parameter:+-G $$parameter}; \
	    yosys -q -l $(RING_BUILD)/equiv/$$block$${parameter#GROUP=}.log \
	        -p "read_slang -U SYNTHESIS $(RING_CELL_SOURCES) --top $$block $$option" \
	        -p "select -assert-none t:LUT4" \
	        -p "rename $$block gold" \
	        -p "read_slang rtl/core/ecp5_logic_cells.sv $(RING_CELL_SOURCES) --top $$block $$option" \
	        -p "select -assert-min 1 $$block/t:LUT4" \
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

# ---------------------------------------------------------------- out of context
# The flattened netlist is placed and timed at 127.5 MHz, a third above the
# core clock. A second synthesis keeps every cell module, only to count the
# cells of each.
RING_OOC_FREQ  = 127.5
RING_OOC_SEEDS = 1 2 3 4

$(RING_BUILD)/ooc/ring_builder.json: $(RING_SOURCES)
	mkdir -p $(@D)
	yosys -q -l $(@D)/synth.log \
	    -p "read_slang --keep-hierarchy $(RING_SOURCES) --top ring_builder" \
	    -p "synth_ecp5 -top ring_builder -nowidelut -json $@" \
	    -p "tee -o $(@D)/ring_builder.stat stat"

$(RING_BUILD)/ooc/ring_builder.modules.json: $(RING_SOURCES)
	mkdir -p $(@D)
	yosys -q -l $(@D)/modules.log \
	    -p "read_slang --keep-hierarchy $(RING_SOURCES) --top ring_builder" \
	    -p "synth_ecp5 -top ring_builder -nowidelut -noflatten -json $@"

# nextpnr stops with an error on a missed clock after writing its report, so
# the summary judges the reports, and a missing report fails it.
$(RING_BUILD)/ooc/routed: $(RING_BUILD)/ooc/ring_builder.json
	rm -f $@ $(@D)/seed*.report.json
	-printf '%s\n' $(RING_OOC_SEEDS) | xargs -P 3 -I SEED \
	    nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context \
	        --placer static --freq $(RING_OOC_FREQ) --seed SEED --json $< \
	        --report $(@D)/seedSEED.report.json -l $(@D)/seedSEED.pnr.log -q
	touch $@

ring-ooc: $(RING_BUILD)/ooc/routed $(RING_BUILD)/ooc/ring_builder.modules.json
	$(PYTHON) tb/ring_dev/ring_ooc.py --frequency $(RING_OOC_FREQ) --cell-budget 3000 --seeds-needed 2 \
	    --modules $(RING_BUILD)/ooc/ring_builder.modules.json \
	    $(RING_OOC_SEEDS:%=$(RING_BUILD)/ooc/seed%.report.json)

# ---------------------------------------------------------------- model testbench
# Random payloads, locks, slot ages, tables and commits, with core resets,
# against the model's ring assembly. Case 3 runs the frame number through
# its wrap.
RING_DEV_CASES = 1:1000 2:70000 3:0xfffffe00 4:123456789

$(RING_BUILD)/sim/obj/ring_dev_tb: $(filter-out rtl/core/ecp5_logic_cells.sv,$(RING_SOURCES)) \
                                   tb/ring_dev/ring_dev_tb.sv
	mkdir -p $(@D)
	verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style -j 4 $^ \
	    --top-module ring_dev_tb --Mdir $(@D) -o ring_dev_tb > $(RING_BUILD)/sim/verilator.log

ring-dev: $(RING_BUILD)/sim/obj/ring_dev_tb
	set -e; for entry in $(RING_DEV_CASES); do \
	    seed=$${entry%%:*}; first=$${entry#*:}; \
	    case=$(RING_BUILD)/sim/case_$$seed.txt; dump=$(RING_BUILD)/sim/dump_$$seed.txt; \
	    $(PYTHON) tb/ring_dev/ring_dev.py stimulus --case $$case --seed $$seed --first $$first; \
	    $< +case=$$case +dump=$$dump > $(RING_BUILD)/sim/run_$$seed.log; \
	    $(PYTHON) tb/ring_dev/ring_dev.py check --case $$case --dump $$dump; \
	done

ring: ring-lint ring-equiv ring-dev ring-ooc
