# ============================================================================
# core.mk  Core front end lint and out-of-context timing
# ============================================================================

CORE_BUILD   = $(BUILD)/core
CORE_SOURCES = rtl/common/l1t_pkg.sv \
               rtl/gen/road_geometry_pkg.sv \
               rtl/gen/default_tables_pkg.sv \
               rtl/core/core_pkg.sv \
               rtl/core/core_frame_timer.sv \
               rtl/core/replica_register.sv \
               rtl/core/commit_tracker.sv \
               rtl/core/ring_builder.sv \
               rtl/core/road_mapper_unit.sv \
               rtl/core/peak_finder.sv \
               rtl/core/trigger_core.sv

.PHONY: core-lint core-ooc core-keep

# ---------------------------------------------------------------- lint
core-lint:
	verilator --lint-only -Wall rtl/core/core_lint.vlt $(CORE_SOURCES) --top-module trigger_core

# ---------------------------------------------------------------- out of context
# Each block is timed alone at 127 MHz, a third above the core clock.
# read_slang flattens while elaborating and drops keep_hierarchy unless it is
# given --keep-hierarchy, and the replicated registers then merge.
CORE_OOC_FREQ   = 127
CORE_OOC_BLOCKS = ring_builder road_mapper_unit peak_finder core_frame_timer

CORE_PARAMETERS_road_mapper_unit = -G UNIT=0
CORE_PARAMETERS_peak_finder      = -G UNIT=7

$(CORE_BUILD)/ooc/%.netlist.json: $(CORE_SOURCES)
	mkdir -p $(CORE_BUILD)/ooc
	yosys -q -l $(CORE_BUILD)/ooc/$*.synth.log \
	    -p "read_slang --keep-hierarchy $(CORE_SOURCES) --top $* $(CORE_PARAMETERS_$*)" \
	    -p "synth_ecp5 -top $* -nowidelut -json $@" \
	    -p "tee -o $(CORE_BUILD)/ooc/$*.stat stat"

$(CORE_BUILD)/ooc/%.report.json: $(CORE_BUILD)/ooc/%.netlist.json
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context \
	    --placer static --freq $(CORE_OOC_FREQ) --seed 1 \
	    --json $< --report $@ -l $(CORE_BUILD)/ooc/$*.pnr.log

.SECONDARY: $(CORE_OOC_BLOCKS:%=$(CORE_BUILD)/ooc/%.netlist.json)

core-ooc: $(CORE_OOC_BLOCKS:%=$(CORE_BUILD)/ooc/%.report.json)
	$(PYTHON) tb/core_dev/ooc_summary.py --frequency $(CORE_OOC_FREQ) $^

# ---------------------------------------------------------------- copy separation
# The whole core is synthesized and flattened as far as the attributes allow,
# and every unit must still own its ring copy, tables and window copies.
$(CORE_BUILD)/keep/trigger_core.json: $(CORE_SOURCES)
	mkdir -p $(CORE_BUILD)/keep
	yosys -q -l $(CORE_BUILD)/keep/synth.log \
	    -p "read_slang --keep-hierarchy $(CORE_SOURCES) --top trigger_core" \
	    -p "synth_ecp5 -top trigger_core -nowidelut -flatten -json $@" \
	    -p "tee -o $(CORE_BUILD)/keep/trigger_core.stat stat"

core-keep: $(CORE_BUILD)/keep/trigger_core.json
	$(PYTHON) tb/core_dev/copy_check.py $<

# ---------------------------------------------------------------- development testbench
CORE_DEV_CASES = 1:0 2:1750 3:5249 4:8750 5:10499

.PHONY: core-dev

$(CORE_BUILD)/sim/obj/core_dev_tb: $(CORE_SOURCES) tb/core_dev/core_dev_tb.sv
	verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style -j 8 \
	    $(CORE_SOURCES) tb/core_dev/core_dev_tb.sv --top-module core_dev_tb \
	    --Mdir $(CORE_BUILD)/sim/obj -o core_dev_tb

core-dev: $(CORE_BUILD)/sim/obj/core_dev_tb
	set -e; for entry in $(CORE_DEV_CASES) reset:3000; do \
	    seed=$${entry%%:*}; phase=$${entry##*:}; option=; \
	    if [ $$seed = reset ]; then seed=6; option=--reset; fi; \
	    case=$(CORE_BUILD)/sim/case_$$seed.txt; \
	    $(PYTHON) tb/core_dev/core_dev.py stimulus --case $$case --seed $$seed --phase $$phase $$option; \
	    $< +case=$$case +dump=$(CORE_BUILD)/sim/dump_$$seed.txt | grep -v '^-'; \
	    $(PYTHON) tb/core_dev/core_dev.py check --case $$case --dump $(CORE_BUILD)/sim/dump_$$seed.txt --seed $$seed; \
	done
