# ============================================================================
# readout.mk  Readout lint, RAM check, timing and testbench
# ============================================================================

READOUT_BUILD   = $(BUILD)/readout
READOUT_SOURCES = rtl/common/l1t_pkg.sv \
                  rtl/eth/eth_pkg.sv \
                  rtl/cdc/cdc_gray_pkg.sv \
                  rtl/cdc/cdc_sync.sv \
                  rtl/cdc/cdc_gray_sync.sv \
                  rtl/readout/readout_pkg.sv \
                  rtl/readout/readout_ram.sv \
                  rtl/readout/readout_fifo_ram.sv \
                  rtl/readout/accept_crossing.sv \
                  rtl/readout/accept_ring.sv \
                  rtl/readout/event_builder.sv \
                  rtl/readout/readout_config.sv \
                  rtl/readout/udp_readout.sv \
                  rtl/readout/readout.sv

# Standalone synthesis needs the RAM cell declared. The image takes the
# core's declaration instead.
READOUT_CELLS = tb/readout_dev/ecp5_ram_cell.sv

.PHONY: readout-lint readout-ram-check readout-ooc readout-sim readout-xcheck

# ---------------------------------------------------------------- lint
readout-lint:
	verilator --lint-only -Wall rtl/readout/readout_lint.vlt $(READOUT_SOURCES) --top-module readout

# ---------------------------------------------------------------- RAM pins
# The event FIFO instantiates its RAM for the output register. Its pins must
# be those that synthesis infers for the same memory without the register.
$(READOUT_BUILD)/ram/inferred.json: rtl/readout/readout_ram.sv
	mkdir -p $(@D)
	yosys -q -p "read_slang rtl/readout/readout_ram.sv --top readout_ram -G READ_WIDTH=8 -G READ_DEPTH=2048 -G RATIO=4" \
	    -p "synth_ecp5 -top readout_ram -nowidelut -json $@"

$(READOUT_BUILD)/ram/instance.json: rtl/readout/readout_fifo_ram.sv $(READOUT_CELLS)
	mkdir -p $(@D)
	yosys -q -p "read_slang $(READOUT_CELLS) rtl/readout/readout_fifo_ram.sv --top readout_fifo_ram" \
	    -p "synth_ecp5 -top readout_fifo_ram -nowidelut -json $@"

readout-ram-check: $(READOUT_BUILD)/ram/inferred.json $(READOUT_BUILD)/ram/instance.json
	$(PYTHON) tb/readout_dev/ram_check.py $^

# ---------------------------------------------------------------- out of context
# Cells are counted on the unit packed alone. Timing takes the unit inside a
# shell that registers every port, with each clock a third above its
# frequency in the image. Seeds run three at a time.
READOUT_OOC_SEEDS = 1 2 3 4

$(READOUT_BUILD)/ooc/readout.json: $(READOUT_SOURCES) $(READOUT_CELLS)
	mkdir -p $(@D)
	yosys -q -l $(@D)/readout.synth.log \
	    -p "read_slang $(READOUT_CELLS) $(READOUT_SOURCES) --top readout" \
	    -p "synth_ecp5 -top readout -nowidelut -json $@" \
	    -p "tee -o $(@D)/readout.stat stat"

$(READOUT_BUILD)/ooc/readout.pack.json: $(READOUT_BUILD)/ooc/readout.json
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --pack-only \
	    --json $< --report $@ -l $(@D)/readout.pack.log -q

$(READOUT_BUILD)/ooc/shell.json: $(READOUT_SOURCES) $(READOUT_CELLS) tb/readout_dev/readout_ooc.sv
	mkdir -p $(@D)
	yosys -q -l $(@D)/shell.synth.log \
	    -p "read_slang $(READOUT_CELLS) $(READOUT_SOURCES) tb/readout_dev/readout_ooc.sv --top readout_ooc" \
	    -p "synth_ecp5 -top readout_ooc -nowidelut -json $@"

$(READOUT_BUILD)/ooc/routed: $(READOUT_BUILD)/ooc/shell.json tb/readout_dev/readout_clocks.py
	rm -f $@ $(@D)/seed*.report.json
	printf '%s\n' $(READOUT_OOC_SEEDS) | xargs -P 3 -I SEED sh -c \
	    'nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static \
	        --freq 127.5 --pre-pack tb/readout_dev/readout_clocks.py --seed SEED --json $< \
	        --report $(@D)/seedSEED.report.json -l $(@D)/seedSEED.pnr.log -q \
	        || echo "readout seed SEED: nextpnr exit status $$?"'
	touch $@

# Budget: 2,000 logic cells and 22 EBR, every clock met on two of four seeds.
readout-ooc: $(READOUT_BUILD)/ooc/readout.pack.json $(READOUT_BUILD)/ooc/routed
	$(PYTHON) tb/readout_dev/ooc_summary.py --cell-budget 2000 --ebr-budget 22 --seeds-needed 2 \
	    --packed $(READOUT_BUILD)/ooc/readout.pack.json \
	    --routed $(READOUT_OOC_SEEDS:%=$(READOUT_BUILD)/ooc/seed%.report.json)

# ---------------------------------------------------------------- testbench
# Five scenarios against frames decided by the model. The frame pool of a
# seed is made once and shared by the scenarios.
READOUT_SCENARIOS = rate burst edges stall resets
READOUT_SEED      = 1

$(READOUT_BUILD)/sim/obj/readout_dev_tb: $(READOUT_SOURCES) tb/readout_dev/readout_dev_tb.sv
	mkdir -p $(@D)
	verilator --binary --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0" \
	    $(READOUT_SOURCES) tb/readout_dev/readout_dev_tb.sv --top-module readout_dev_tb \
	    --Mdir $(@D) -o readout_dev_tb > $(READOUT_BUILD)/sim/verilator.log

readout-sim: $(READOUT_BUILD)/sim/obj/readout_dev_tb
	set -e; status=0; for scenario in $(READOUT_SCENARIOS); do \
	    run=$(READOUT_BUILD)/sim/$$scenario; \
	    $(PYTHON) tb/readout_dev/readout_dev.py stimulus --dir $$run --scenario $$scenario --seed $(READOUT_SEED); \
	    $< +dir=$$run > $$run/sim.log; \
	    $(PYTHON) tb/readout_dev/readout_dev.py check --dir $$run --dump $$run/dump.txt || status=1; \
	done; exit $$status

# ---------------------------------------------------------------- four-state run
# Icarus keeps unknown values, so registers that a reset leaves unknown show
# at the outputs.
readout-xcheck: $(READOUT_SOURCES) tb/readout_dev/readout_xcheck_tb.sv
	mkdir -p $(READOUT_BUILD)/xcheck
	iverilog -g2012 -o $(READOUT_BUILD)/xcheck/xcheck.vvp -s readout_xcheck_tb \
	    $(READOUT_SOURCES) tb/readout_dev/readout_xcheck_tb.sv 2> $(READOUT_BUILD)/xcheck/iverilog.log
	vvp -n $(READOUT_BUILD)/xcheck/xcheck.vvp | tee $(READOUT_BUILD)/xcheck/run.log
	grep -q "^PASS" $(READOUT_BUILD)/xcheck/run.log
