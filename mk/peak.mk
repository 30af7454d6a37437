# ============================================================================
# peak.mk  Peak finder lint, timing, cell equivalence and testbench
# ============================================================================

PEAK_BUILD   = $(BUILD)/peak
PEAK_SOURCES = rtl/common/l1t_pkg.sv \
               rtl/gen/road_geometry_pkg.sv \
               rtl/core/core_pkg.sv \
               rtl/core/peak_finder.sv

.PHONY: peak-lint peak-ooc peak-equiv peak-sim

# ---------------------------------------------------------------- lint
# Both forms are linted, the plain one and the placed cells of synthesis.
peak-lint:
	verilator --lint-only -Wall rtl/core/core_lint.vlt $(PEAK_SOURCES) --top-module peak_finder
	verilator --lint-only -Wall -DSYNTHESIS rtl/core/core_lint.vlt rtl/core/ecp5_logic_cells.sv \
	    $(PEAK_SOURCES) --top-module peak_finder

# ---------------------------------------------------------------- out of context
# Cells are counted on single units packed alone. Units 0 and 7 hold the phi
# wrap and unit 3 stands for the others.
PEAK_OOC_UNITS = 0 3 7

$(PEAK_BUILD)/ooc/unit%.netlist.json: $(PEAK_SOURCES) rtl/core/ecp5_logic_cells.sv
	mkdir -p $(@D)
	yosys -q -l $(@D)/unit$*.synth.log \
	    -p "read_slang --keep-hierarchy rtl/core/ecp5_logic_cells.sv $(PEAK_SOURCES) --top peak_finder -G UNIT=$*" \
	    -p "synth_ecp5 -top peak_finder -nowidelut -json $@" \
	    -p "tee -o $(@D)/unit$*.stat stat"

$(PEAK_BUILD)/ooc/unit%.pack.report: $(PEAK_BUILD)/ooc/unit%.netlist.json
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --pack-only \
	    --json $< --report $@ -l $(@D)/unit$*.pack.log -q

# Timing takes two units joined at both edges, inside a shell that registers
# every port, so the paths between units are timed as well. A flattened pair
# merges the registered edge copies of the two units, so this run is not used
# for the cell count. The target is 127.5 MHz, a third above the core clock.
# Seeds run three at a time.
PEAK_OOC_FREQ  = 127.5
PEAK_OOC_SEEDS = 1 2 3 4

$(PEAK_BUILD)/ooc/pair.json: $(PEAK_SOURCES) rtl/core/ecp5_logic_cells.sv tb/peak_dev/peak_finder_ooc.sv
	mkdir -p $(@D)
	yosys -q -l $(@D)/pair.synth.log \
	    -p "read_slang --keep-hierarchy rtl/core/ecp5_logic_cells.sv $(PEAK_SOURCES) tb/peak_dev/peak_finder_ooc.sv --top peak_finder_ooc" \
	    -p "synth_ecp5 -top peak_finder_ooc -nowidelut -json $@" \
	    -p "tee -o $(@D)/pair.stat stat"

$(PEAK_BUILD)/ooc/routed: $(PEAK_BUILD)/ooc/pair.json
	rm -f $@ $(@D)/seed*.report.json
	printf '%s\n' $(PEAK_OOC_SEEDS) | xargs -P 3 -I SEED \
	    nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context \
	        --placer static --freq $(PEAK_OOC_FREQ) --seed SEED --json $< \
	        --report $(@D)/seedSEED.report.json -l $(@D)/seedSEED.pnr.log -q
	touch $@

.SECONDARY: $(PEAK_OOC_UNITS:%=$(PEAK_BUILD)/ooc/unit%.netlist.json)

peak-ooc: $(PEAK_OOC_UNITS:%=$(PEAK_BUILD)/ooc/unit%.pack.report) $(PEAK_BUILD)/ooc/routed
	$(PYTHON) tb/peak_dev/ooc_summary.py --frequency $(PEAK_OOC_FREQ) --cell-budget 1000 --seeds-needed 2 \
	    --packed $(PEAK_OOC_UNITS:%=$(PEAK_BUILD)/ooc/unit%.pack.report) \
	    --routed $(PEAK_OOC_SEEDS:%=$(PEAK_BUILD)/ooc/seed%.report.json)

# ---------------------------------------------------------------- cell equivalence
# The block maximum is built from placed cells for synthesis and simulated in
# its plain form, so the two are proved equal with the cells' library models.
peak-equiv:
	mkdir -p $(PEAK_BUILD)/equiv
	yosys -q -l $(PEAK_BUILD)/equiv/block_maximum.log \
	    -p "read_slang -U SYNTHESIS $(PEAK_SOURCES) --top block_maximum" \
	    -p "select -assert-none t:LUT4" \
	    -p "rename block_maximum gold" \
	    -p "read_slang rtl/core/ecp5_logic_cells.sv $(PEAK_SOURCES) --top block_maximum" \
	    -p "select -assert-count 9 block_maximum/t:LUT4" \
	    -p "select -assert-count 1 block_maximum/t:PFUMX" \
	    -p "rename block_maximum gate" \
	    -p "read_verilog +/ecp5/common_sim.vh" \
	    -p "miter -equiv -make_assert gold gate miter" \
	    -p "hierarchy -top miter" \
	    -p "flatten" \
	    -p "proc" \
	    -p "sat -verify -prove-asserts miter" > /dev/null 2>&1 \
	    || { echo "block_maximum: cell form differs from the plain form"; exit 1; }
	@echo "block_maximum: cell form equal to the plain form"

# ---------------------------------------------------------------- development testbench
# Eight joined units against the model's block values, leaders and peaks.
# The C++ is compiled without optimization, which takes a minute against
# eight at -O2 and still runs a seed in under a second.
PEAK_SIM_SEEDS = 1 2 3

$(PEAK_BUILD)/sim/obj/peak_dev_tb: $(PEAK_SOURCES) tb/peak_dev/peak_dev_tb.sv
	mkdir -p $(@D)
	verilator --binary -Wno-fatal -Wno-lint -Wno-style -j 4 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" \
	    $(PEAK_SOURCES) tb/peak_dev/peak_dev_tb.sv --top-module peak_dev_tb \
	    --Mdir $(@D) -o peak_dev_tb > $(PEAK_BUILD)/sim/verilator.log

peak-sim: $(PEAK_BUILD)/sim/obj/peak_dev_tb
	set -e; for seed in $(PEAK_SIM_SEEDS); do \
	    stimulus=$(PEAK_BUILD)/sim/seed$$seed; \
	    $(PYTHON) tb/peak_dev/peak_dev.py stimulus --dir $$stimulus --seed $$seed; \
	    $< +stimulus=$$stimulus +dump=$$stimulus/dump.txt | grep -v '^-'; \
	    $(PYTHON) tb/peak_dev/peak_dev.py check --dir $$stimulus --seed $$seed --dump $$stimulus/dump.txt; \
	done
