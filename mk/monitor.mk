# ============================================================================
# monitor.mk  Rate counters, spy and playback: lint, testbench, timing
# ============================================================================

MONITOR_BUILD   = $(BUILD)/monitor
MONITOR_SOURCES = rtl/common/l1t_pkg.sv \
                  rtl/ctrl/ctrl_pkg.sv \
                  rtl/monitor/monitor_pkg.sv \
                  rtl/monitor/monitor_port.sv \
                  rtl/monitor/core_bridge.sv \
                  rtl/monitor/payload_chunker.sv \
                  rtl/monitor/rate_counter.sv \
                  rtl/monitor/spy_ram.sv \
                  rtl/monitor/playback_ram.sv \
                  rtl/monitor/playback_switch.sv \
                  rtl/monitor/monitor_block.sv
MONITOR_RING    = rtl/gen/default_tables_pkg.sv \
                  rtl/core/slot_bit_read.sv \
                  rtl/core/link_bit_map.sv \
                  rtl/core/payload_bit_select.sv \
                  rtl/core/ring_bit_address.sv \
                  rtl/core/commit_tracker.sv \
                  rtl/core/ring_builder.sv

.PHONY: monitor-lint monitor-sim monitor-ooc

# ---------------------------------------------------------------- lint
monitor-lint:
	verilator --lint-only -Wall rtl/monitor/monitor_lint.vlt $(MONITOR_SOURCES) --top-module monitor_block
	verilator --lint-only -Wall rtl/monitor/monitor_lint.vlt rtl/monitor/playback_switch.sv \
	    --top-module playback_switch

# ---------------------------------------------------------------- testbench
# The ring assembly is the core's own, with the image's playback switch in
# its slot read and its payload tap, so the played pattern is checked in the
# rings it yields and the tap in the units' results.
$(MONITOR_BUILD)/sim/obj/monitor_dev_tb: $(MONITOR_SOURCES) $(MONITOR_RING) tb/monitor_dev/monitor_dev_tb.sv
	mkdir -p $(@D)
	verilator --binary -Wno-fatal -Wno-lint -Wno-style -j 4 -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0" \
	    rtl/common/l1t_pkg.sv rtl/ctrl/ctrl_pkg.sv $(MONITOR_RING) \
	    $(filter-out rtl/common/l1t_pkg.sv rtl/ctrl/ctrl_pkg.sv,$(MONITOR_SOURCES)) \
	    tb/monitor_dev/monitor_dev_tb.sv --top-module monitor_dev_tb \
	    --Mdir $(@D) -o monitor_dev_tb > $(MONITOR_BUILD)/sim/verilator.log

# The logs are written first and shown after, so a failing step fails the
# target.
monitor-sim: $(MONITOR_BUILD)/sim/obj/monitor_dev_tb
	$(PYTHON) tb/monitor_dev/monitor_dev.py stimulus --dir $(MONITOR_BUILD)/sim/run
	$< +stimulus=$(MONITOR_BUILD)/sim/run > $(MONITOR_BUILD)/sim/run/bench.log 2>&1; \
	    status=$$?; tail -4 $(MONITOR_BUILD)/sim/run/bench.log; exit $$status
	$(PYTHON) tb/monitor_dev/monitor_dev.py check --dir $(MONITOR_BUILD)/sim/run \
	    > $(MONITOR_BUILD)/sim/run/check.log; status=$$?; cat $(MONITOR_BUILD)/sim/run/check.log; exit $$status

# ---------------------------------------------------------------- out of context
# Cells are counted on the monitoring block packed alone. The playback switch
# and the payload tap sit in the ring assembly's slot read and are counted
# there. Timing takes the block inside a shell that registers every port, at
# a third above the core and control clocks, four seeds, three at a time. A
# seed that misses timing still writes its report, and the summary judges:
# two must meet.
MONITOR_CORE_FREQ    = 127.5
MONITOR_CONTROL_FREQ = 84.9
MONITOR_SEEDS        = 1 2 3 4

$(MONITOR_BUILD)/ooc/%.netlist.json: $(MONITOR_SOURCES) rtl/core/ecp5_logic_cells.sv tb/monitor_dev/monitor_ooc.sv
	mkdir -p $(@D)
	yosys -q -l $(@D)/$*.synth.log \
	    -p "read_slang rtl/core/ecp5_logic_cells.sv $(MONITOR_SOURCES) tb/monitor_dev/monitor_ooc.sv --top $*" \
	    -p "synth_ecp5 -nowidelut -top $* -json $@" \
	    -p "tee -o $(@D)/$*.stat stat"

$(MONITOR_BUILD)/ooc/%.pack.report: $(MONITOR_BUILD)/ooc/%.netlist.json
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --pack-only \
	    --json $< --report $@ -l $(@D)/$*.pack.log -q

.SECONDARY: $(MONITOR_BUILD)/ooc/monitor_block.netlist.json $(MONITOR_BUILD)/ooc/monitor_ooc.netlist.json

$(MONITOR_BUILD)/ooc/clocks.py:
	mkdir -p $(@D)
	printf 'ctx.addClock("clk_core", $(MONITOR_CORE_FREQ))\nctx.addClock("clk_control", $(MONITOR_CONTROL_FREQ))\n' > $@

$(MONITOR_BUILD)/ooc/routed: $(MONITOR_BUILD)/ooc/monitor_ooc.netlist.json $(MONITOR_BUILD)/ooc/clocks.py
	rm -f $@ $(@D)/seed*.report.json
	printf '%s\n' $(MONITOR_SEEDS) | xargs -P 3 -I SEED sh -c \
	    'nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context \
	        --placer static --seed SEED --pre-pack $(MONITOR_BUILD)/ooc/clocks.py \
	        --json $< --report $(@D)/seedSEED.report.json -l $(@D)/seedSEED.pnr.log -q || true'
	touch $@

monitor-ooc: $(MONITOR_BUILD)/ooc/monitor_block.pack.report $(MONITOR_BUILD)/ooc/routed
	$(PYTHON) tb/monitor_dev/ooc_summary.py --cell-budget 3200 --ebr-budget 33 --seeds-needed 2 \
	    --clock clk_core=$(MONITOR_CORE_FREQ) --clock clk_control=$(MONITOR_CONTROL_FREQ) \
	    --packed $(MONITOR_BUILD)/ooc/monitor_block.pack.report \
	    --routed $(MONITOR_SEEDS:%=$(MONITOR_BUILD)/ooc/seed%.report.json)
