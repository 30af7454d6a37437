# ============================================================================
# core.mk  Core front end lint and out-of-context timing
# ============================================================================

CORE_BUILD   = $(BUILD)/core
CORE_SOURCES = rtl/common/l1t_pkg.sv \
               rtl/gen/road_geometry_pkg.sv \
               rtl/gen/default_tables_pkg.sv \
               rtl/core/core_pkg.sv \
               rtl/core/ecp5_logic_cells.sv \
               rtl/core/road_vote_slot.sv \
               rtl/core/select_bank_ram.sv \
               rtl/core/payload_bit_select.sv \
               rtl/core/slot_bit_read.sv \
               rtl/core/link_bit_map.sv \
               rtl/core/ring_bit_address.sv \
               rtl/core/core_frame_timer.sv \
               rtl/core/replica_register.sv \
               rtl/core/commit_tracker.sv \
               rtl/core/ring_builder.sv \
               rtl/core/road_mapper_unit.sv \
               rtl/core/peak_finder.sv \
               rtl/core/trigger_core.sv

# Simulation and the plain lint take the EBR model, synthesis the library cell.
CORE_MODELS  = sim/prims/dp16kd.sv

.PHONY: core-lint core-ooc core-keep

# ---------------------------------------------------------------- lint
# Both forms are linted, the plain one and the placed cells of synthesis.
core-lint:
	verilator --lint-only -Wall rtl/core/core_lint.vlt $(CORE_MODELS) $(CORE_SOURCES) --top-module trigger_core
	verilator --lint-only -Wall -DSYNTHESIS rtl/core/core_lint.vlt $(CORE_SOURCES) --top-module trigger_core

# ---------------------------------------------------------------- out of context
# Each block is timed alone at 127.5 MHz, a third above the core clock's
# shortest cycle (specification section 15.1).
# read_slang flattens while elaborating and drops keep_hierarchy unless it is
# given --keep-hierarchy, and the replicated registers then merge.
CORE_OOC_FREQ   = 127.5
CORE_OOC_BLOCKS = ring_builder road_mapper_unit peak_finder core_frame_timer

CORE_PARAMETERS_road_mapper_unit = -G UNIT=0
CORE_PARAMETERS_peak_finder      = -G UNIT=7

$(CORE_BUILD)/ooc/%.netlist.json: $(CORE_SOURCES)
	mkdir -p $(CORE_BUILD)/ooc
	yosys -q -l $(CORE_BUILD)/ooc/$*.synth.log \
	    -p "read_slang --keep-hierarchy $(CORE_SOURCES) --top $* $(CORE_PARAMETERS_$*)" \
	    -p "synth_ecp5 -top $* -nowidelut -json $@" \
	    -p "tee -o $(CORE_BUILD)/ooc/$*.stat stat"

# Four seeds run three at a time. nextpnr stops with an error on a missed
# clock after writing its report, so the summary judges the reports, and a
# missing report fails it.
CORE_OOC_SEEDS = 1 2 3 4

# The mapper's select port runs on the control clock (63.5 MHz), which is
# timed with the same margin at 84.9 MHz.
CORE_OOC_CONTROL_FREQ = 84.9
CORE_OOC_OPTIONS_road_mapper_unit = --pre-pack $(CORE_BUILD)/ooc/control_clock.py

$(CORE_BUILD)/ooc/control_clock.py:
	mkdir -p $(@D)
	printf 'ctx.addClock("clk_control", $(CORE_OOC_CONTROL_FREQ))\n' > $@

$(CORE_BUILD)/ooc/%.routed: $(CORE_BUILD)/ooc/%.netlist.json $(CORE_BUILD)/ooc/control_clock.py
	rm -f $@ $(CORE_BUILD)/ooc/$*.seed*.report.json
	printf '%s\n' $(CORE_OOC_SEEDS) | xargs -P 3 -I SEED sh -c \
	    'nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context \
	        --placer static --freq $(CORE_OOC_FREQ) $(CORE_OOC_OPTIONS_$*) --seed SEED --json $< \
	        --report $(CORE_BUILD)/ooc/$*.seedSEED.report.json \
	        -l $(CORE_BUILD)/ooc/$*.seedSEED.pnr.log -q || echo "$* seed SEED: nextpnr exit status $$?"'
	touch $@

.SECONDARY: $(CORE_OOC_BLOCKS:%=$(CORE_BUILD)/ooc/%.netlist.json)

# Mapper unit budget: 2,875 logic cells, 7 EBR, timing met on two of four
# seeds. The other blocks must meet timing on every seed.
CORE_OOC_LIMITS = --cell-budget road_mapper_unit=2875 --ebr-budget road_mapper_unit=7 \
                  --seeds-required road_mapper_unit=2

core-ooc: $(CORE_OOC_BLOCKS:%=$(CORE_BUILD)/ooc/%.routed)
	$(PYTHON) tb/core_dev/ooc_summary.py $(CORE_OOC_LIMITS) \
	    $(foreach block,$(CORE_OOC_BLOCKS),$(foreach seed,$(CORE_OOC_SEEDS),$(CORE_BUILD)/ooc/$(block).seed$(seed).report.json))

# ---------------------------------------------------------------- copy separation
# The whole core is synthesized and flattened as far as the attributes allow.
# Every unit must still own its ring copy, tables and window copies, and the
# core must stay within its LUT4 budget.
$(CORE_BUILD)/keep/trigger_core.json: $(CORE_SOURCES)
	mkdir -p $(CORE_BUILD)/keep
	yosys -q -l $(CORE_BUILD)/keep/synth.log \
	    -p "read_slang --keep-hierarchy $(CORE_SOURCES) --top trigger_core" \
	    -p "synth_ecp5 -top trigger_core -nowidelut -flatten -json $@" \
	    -p "tee -o $(CORE_BUILD)/keep/trigger_core.stat stat"

CORE_LUT_BUDGET = 50000

core-keep: $(CORE_BUILD)/keep/trigger_core.json
	$(PYTHON) tb/core_dev/copy_check.py --lut-budget $(CORE_LUT_BUDGET) $<

# ---------------------------------------------------------------- cell equivalence
# Blocks built from placed cells for synthesis are simulated in their plain
# form, so each pair is proved equal here with the cells' library models.
CORE_CELL_SOURCES = rtl/core/road_vote_slot.sv \
                    rtl/core/payload_bit_select.sv \
                    rtl/core/slot_bit_read.sv \
                    rtl/core/link_bit_map.sv \
                    rtl/core/ring_bit_address.sv

CORE_CELL_BLOCKS  = road_vote_slot: payload_bit_select: slot_bit_read: ring_bit_address: \
                    link_bit_map:GROUP=1 link_bit_map:GROUP=3 link_bit_map:GROUP=5

.PHONY: core-equiv

core-equiv:
	mkdir -p $(CORE_BUILD)/equiv
	set -e; for entry in $(CORE_CELL_BLOCKS); do \
	    block=$${entry%%:*}; parameter=$${entry#*:}; option=$${parameter:+-G $$parameter}; \
	    yosys -q -l $(CORE_BUILD)/equiv/$$block.log \
	        -p "read_slang -U SYNTHESIS $(CORE_CELL_SOURCES) --top $$block $$option" \
	        -p "select -assert-none t:LUT4" \
	        -p "rename $$block gold" \
	        -p "read_slang rtl/core/ecp5_logic_cells.sv $(CORE_CELL_SOURCES) --top $$block $$option" \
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

# ---------------------------------------------------------------- EBR model
# Every DP16KD configuration of the image in the behavioural model, in both
# simulators.
.PHONY: core-ebr-model

core-ebr-model:
	mkdir -p $(CORE_BUILD)/ebr
	iverilog -g2012 -o $(CORE_BUILD)/ebr/dp16kd_tb.vvp -s dp16kd_tb $(CORE_MODELS) tb/core_dev/dp16kd_tb.sv
	vvp -n $(CORE_BUILD)/ebr/dp16kd_tb.vvp | tee $(CORE_BUILD)/ebr/icarus.log
	grep -q "all checks passed" $(CORE_BUILD)/ebr/icarus.log
	verilator --binary --timing -Wno-lint -Wno-style $(CORE_MODELS) tb/core_dev/dp16kd_tb.sv --top-module dp16kd_tb \
	    --Mdir $(CORE_BUILD)/ebr/obj -o dp16kd_tb
	$(CORE_BUILD)/ebr/obj/dp16kd_tb | tee $(CORE_BUILD)/ebr/verilator.log
	grep -q "all checks passed" $(CORE_BUILD)/ebr/verilator.log

# ---------------------------------------------------------------- development testbench
# Each case is seed:phase:kind. A reset case holds the core in reset over the
# frame before F. A cycle case commits select edits of rows 0 to 11 only, with
# the commit toggle changing in core band 0, 1 or 2 and F at the shortest lead.
CORE_DEV_CASES = 1:0: 2:1750: 3:5249: 4:8750: 5:10499: 6:3000:reset \
                 7:2000:cycle0 8:6000:cycle1 9:9000:cycle2

.PHONY: core-dev

$(CORE_BUILD)/sim/obj/core_dev_tb: $(CORE_MODELS) $(CORE_SOURCES) tb/core_dev/core_dev_tb.sv
	mkdir -p $(@D)
	verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style -j 8 \
	    $(CORE_MODELS) $(CORE_SOURCES) tb/core_dev/core_dev_tb.sv --top-module core_dev_tb \
	    --Mdir $(CORE_BUILD)/sim/obj -o core_dev_tb

core-dev: $(CORE_BUILD)/sim/obj/core_dev_tb
	set -e; for entry in $(CORE_DEV_CASES); do \
	    seed=$${entry%%:*}; rest=$${entry#*:}; phase=$${rest%%:*}; kind=$${rest#*:}; \
	    case $$kind in \
	        reset)  options=--reset ;; \
	        cycle*) options="--band0 --commit-cycle $${kind#cycle}" ;; \
	        *)      options= ;; \
	    esac; \
	    case=$(CORE_BUILD)/sim/case_$$seed.txt; \
	    echo "case $$seed, phase $$phase ps $$options"; \
	    $(PYTHON) tb/core_dev/core_dev.py stimulus --case $$case --seed $$seed --phase $$phase $$options; \
	    $< +case=$$case +dump=$(CORE_BUILD)/sim/dump_$$seed.txt | grep -v '^-'; \
	    $(PYTHON) tb/core_dev/core_dev.py check --case $$case --dump $(CORE_BUILD)/sim/dump_$$seed.txt \
	        --seed $$seed $$options; \
	done
