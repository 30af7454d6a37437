# ============================================================================
# ctrl.mk  Lint, simulation and timing of control and clock sources
# ============================================================================

BUILD       ?= build
CTRL_DIR    := $(BUILD)/control
CTRL_RTL    := rtl/ctrl/ctrl_pkg.sv rtl/ctrl/request_sequencer.sv \
               rtl/ctrl/register_file.sv rtl/ctrl/select_bank_control.sv \
               rtl/ctrl/phy_management.sv rtl/ctrl/control_block.sv
ETH_RTL     := rtl/eth/eth_pkg.sv rtl/eth/rgmii_receive.sv rtl/eth/rgmii_transmit.sv \
               rtl/eth/ethernet_receiver.sv \
               rtl/eth/ethernet_transmitter.sv rtl/eth/register_link.sv
CELL_MODELS := tb/ctrl_dev/iddrx1f.sv tb/ctrl_dev/oddrx1f.sv
SELECT_RAM  := rtl/common/l1t_pkg.sv rtl/gen/default_tables_pkg.sv rtl/core/select_bank_ram.sv \
               sim/prims/dp16kd.sv
CELL_LIBRARY = $(shell yosys-config --datdir)/ecp5/cells_bb.v
CTRL_CASES  := tests/cases/register_protocol/cases.list
PASS_LINE   := '^[0-9]* passed, 0 failed$$'

.PHONY: ctrl-lint ctrl-sim ctrl-synth

# ---------------------------------------------------------------- lint
ctrl-lint:
	verilator --lint-only -Wall --top-module control_block $(CTRL_RTL)
	verilator --lint-only -Wall --top-module register_link rtl/eth/lint.vlt \
	  rtl/ctrl/ctrl_pkg.sv $(ETH_RTL) $(CELL_MODELS)
	yosys -q -p "read_slang $(CTRL_RTL) --top control_block; hierarchy -check -top control_block"
	yosys -q -p "read_slang -v $(CELL_LIBRARY) rtl/ctrl/ctrl_pkg.sv $(ETH_RTL) --top register_link; hierarchy -top register_link"

# ---------------------------------------------------------------- simulation
# Each run must end with a closing line that reports no failure.
ctrl-sim:
	@mkdir -p $(CTRL_DIR)/verilator $(CTRL_DIR)/verilator-eth $(CTRL_DIR)/icarus
	verilator --binary --timing -Wno-TIMESCALEMOD -j 0 --top-module ctrl_dev_tb \
	  -Mdir $(CTRL_DIR)/verilator $(CTRL_RTL) $(SELECT_RAM) tb/ctrl_dev/mdio_phy_model.sv tb/ctrl_dev/ctrl_dev_tb.sv
	$(CTRL_DIR)/verilator/Vctrl_dev_tb +cases=$(CTRL_CASES) | tee $(CTRL_DIR)/verilator.log
	@grep -q $(PASS_LINE) $(CTRL_DIR)/verilator.log

	iverilog -g2012 -DSELECT_STANDIN -o $(CTRL_DIR)/icarus/ctrl_dev_tb.vvp -s ctrl_dev_tb $(CTRL_RTL) \
	  tb/ctrl_dev/select_bank_standin.sv tb/ctrl_dev/mdio_phy_model.sv tb/ctrl_dev/ctrl_dev_tb.sv
	vvp -n $(CTRL_DIR)/icarus/ctrl_dev_tb.vvp +cases=$(CTRL_CASES) | tee $(CTRL_DIR)/icarus.log
	@grep -q $(PASS_LINE) $(CTRL_DIR)/icarus.log

	verilator --binary --timing -Wno-TIMESCALEMOD -j 0 --top-module eth_dev_tb \
	  -Mdir $(CTRL_DIR)/verilator-eth rtl/ctrl/ctrl_pkg.sv $(ETH_RTL) \
	  $(filter-out rtl/ctrl/ctrl_pkg.sv,$(CTRL_RTL)) $(CELL_MODELS) tb/ctrl_dev/eth_dev_tb.sv
	$(CTRL_DIR)/verilator-eth/Veth_dev_tb | tee $(CTRL_DIR)/verilator-eth.log
	@grep -q $(PASS_LINE) $(CTRL_DIR)/verilator-eth.log

	iverilog -g2012 -o $(CTRL_DIR)/icarus/eth_dev_tb.vvp -s eth_dev_tb rtl/ctrl/ctrl_pkg.sv $(ETH_RTL) \
	  $(filter-out rtl/ctrl/ctrl_pkg.sv,$(CTRL_RTL)) $(CELL_MODELS) tb/ctrl_dev/eth_dev_tb.sv
	vvp -n $(CTRL_DIR)/icarus/eth_dev_tb.vvp | tee $(CTRL_DIR)/icarus-eth.log
	@grep -q $(PASS_LINE) $(CTRL_DIR)/icarus-eth.log

# ---------------------------------------------------------------- synthesis
# Sizes by submodule, and the register link counted by the packer before it
# places anything, because its DDR cells need pin-constrained I/O.
ctrl-synth:
	@mkdir -p $(CTRL_DIR)/synth
	yosys -q -l $(CTRL_DIR)/synth/control_block.log \
	  -p "read_slang --keep-hierarchy $(CTRL_RTL) --top control_block; synth_ecp5 -nowidelut -noflatten -top control_block; tee -o $(CTRL_DIR)/synth/control_block.stat stat"
	yosys -q -l $(CTRL_DIR)/synth/register_link.log \
	  -p "read_slang -v $(CELL_LIBRARY) rtl/ctrl/ctrl_pkg.sv $(ETH_RTL) --top register_link; synth_ecp5 -nowidelut -top register_link -json $(CTRL_DIR)/synth/register_link.json; tee -o $(CTRL_DIR)/synth/register_link.stat stat"
	-nextpnr-ecp5 $(DEVICE_FLAGS) --json $(CTRL_DIR)/synth/register_link.json --pack-only \
	  -q -l $(CTRL_DIR)/synth/register_link-pack.log
	grep -A5 "Logic utilisation before packing" $(CTRL_DIR)/synth/register_link-pack.log

# ---------------------------------------------------------------- out of context
# The control block alone at a third above its 63.66 MHz clock, four seeds,
# three at a time. At least two seeds must meet the target.
CTRL_FREQ  ?= 84.9
CTRL_SEEDS ?= 1 2 3 4

.PHONY: ctrl-ooc

ctrl-ooc:
	@mkdir -p $(CTRL_DIR)/ooc
	yosys -q -l $(CTRL_DIR)/ooc/synth.log \
	  -p "read_slang $(CTRL_RTL) --top control_block; synth_ecp5 -nowidelut -top control_block -json $(CTRL_DIR)/ooc/control_block.json"
	printf '%s\n' $(CTRL_SEEDS) | xargs -P 3 -I{} sh -c 'nextpnr-ecp5 $(DEVICE_FLAGS) --out-of-context \
	  --placer static --freq $(CTRL_FREQ) --seed {} --json $(CTRL_DIR)/ooc/control_block.json \
	  --report $(CTRL_DIR)/ooc/report-{}.json -q -l $(CTRL_DIR)/ooc/pnr-{}.log || true'
	@passes=0; for seed in $(CTRL_SEEDS); do \
	  line=$$(grep "Max frequency for clock 'clk_control'" $(CTRL_DIR)/ooc/pnr-$$seed.log | tail -1); \
	  echo "seed $$seed: $${line:-no timing report}"; \
	  case "$$line" in *PASS*) passes=$$((passes + 1));; esac; \
	done; \
	grep -E "Info:[[:space:]]+(TRELLIS_COMB|TRELLIS_FF|DP16KD):" $(CTRL_DIR)/ooc/pnr-1.log; \
	echo "$$passes of $(words $(CTRL_SEEDS)) seeds meet $(CTRL_FREQ) MHz"; \
	[ $$passes -ge 2 ]

# ---------------------------------------------------------------- transmitter out of context
# The Ethernet transmitter between registers at a third above 125.61 MHz, four
# seeds, three at a time. At least two seeds must meet the target.
TX_FREQ  ?= 167.5
TX_SEEDS ?= 1 2 3 4

.PHONY: transmitter-ooc
transmitter-ooc:
	@mkdir -p $(CTRL_DIR)/transmitter
	yosys -q -l $(CTRL_DIR)/transmitter/synth.log \
	  -p "read_slang rtl/ctrl/ctrl_pkg.sv rtl/eth/eth_pkg.sv rtl/eth/ethernet_transmitter.sv tb/ctrl_dev/transmitter_ooc.sv --top transmitter_ooc; synth_ecp5 -nowidelut -top transmitter_ooc -json $(CTRL_DIR)/transmitter/transmitter_ooc.json"
	printf '%s\n' $(TX_SEEDS) | xargs -P 3 -I{} sh -c 'nextpnr-ecp5 $(DEVICE_FLAGS) --out-of-context \
	  --placer static --freq $(TX_FREQ) --seed {} --json $(CTRL_DIR)/transmitter/transmitter_ooc.json \
	  --report $(CTRL_DIR)/transmitter/report-{}.json -q -l $(CTRL_DIR)/transmitter/pnr-{}.log || true'
	@passes=0; for seed in $(TX_SEEDS); do \
	  line=$$(grep "Max frequency for clock 'clk_ethernet'" $(CTRL_DIR)/transmitter/pnr-$$seed.log | tail -1); \
	  echo "seed $$seed: $${line:-no timing report}"; \
	  case "$$line" in *PASS*) passes=$$((passes + 1));; esac; \
	done; \
	echo "$$passes of $(words $(TX_SEEDS)) seeds meet $(TX_FREQ) MHz"; \
	[ $$passes -ge 2 ]

# ---------------------------------------------------------------- clock sources
# Reference loss with the receive clock at 125 MHz, stopped and at 25 MHz,
# and with the PHY clock absent, at the nominal monitor clock and at both
# ends of its assumed tolerance.
CLOCK_SOURCE_RTL := rtl/common/l1t_pkg.sv rtl/cdc/cdc_sync.sv rtl/cdc/cdc_reset_sync.sv \
                    rtl/clocking/monitor_clock.sv rtl/clocking/standby_pll.sv \
                    rtl/clocking/reference_monitor.sv rtl/clocking/reference_switch.sv \
                    rtl/clocking/ethernet_clock_check.sv rtl/clocking/main_pll.sv \
                    rtl/clocking/side_clocks.sv rtl/clocking/reset_controller.sv \
                    rtl/link/output_slot_buffer.sv rtl/link/output_lane.sv
CLOCK_SOURCE_TB  := tb/common/tb_pkg.sv tb/common/serial_lane_decoder.sv tb/ctrl_dev/clock_source_tb.sv
CLOCK_SOURCE_OSC ?= 0 -50 50

.PHONY: clock-source-sim

clock-source-sim:
	@mkdir -p $(CTRL_DIR)/clock-source
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 0 \
	  --top-module clock_source_tb -Mdir $(CTRL_DIR)/clock-source -o run \
	  $(CLOCK_SOURCE_RTL) $(wildcard sim/prims/*.sv) $(CLOCK_SOURCE_TB)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 0 \
	  --top-module latency_monitor_tb -Mdir $(CTRL_DIR)/latency -o run \
	  rtl/common/l1t_pkg.sv rtl/clocking/latency_monitor.sv tb/ctrl_dev/latency_monitor_tb.sv
	$(CTRL_DIR)/latency/run | tee $(CTRL_DIR)/latency/run.log
	grep -q "latency_monitor_tb: pass" $(CTRL_DIR)/latency/run.log
	for percent in $(CLOCK_SOURCE_OSC); do \
	  $(CTRL_DIR)/clock-source/run +pll_lock_ns=2000 +oscg_percent=$$percent \
	    > $(CTRL_DIR)/clock-source/run_$$percent.log 2>&1; status=$$?; \
	  echo "oscillator $$percent %: $$(grep "checks" $(CTRL_DIR)/clock-source/run_$$percent.log)"; \
	  [ $$status -eq 0 ] && grep -q "clock_source_tb: pass" $(CTRL_DIR)/clock-source/run_$$percent.log || exit 1; \
	done

# ---------------------------------------------------------------- clocking out of context
# The clocking and status blocks, each clock a third above its own frequency
# and the monitor clock a third above the 93 MHz end of its range.
CLOCK_STATUS_RTL := rtl/common/l1t_pkg.sv rtl/cdc/cdc_reset_sync.sv \
                    rtl/clocking/monitor_clock.sv rtl/clocking/reference_monitor.sv \
                    rtl/clocking/reference_switch.sv rtl/clocking/ethernet_clock_check.sv \
                    rtl/clocking/capture_phase_align.sv rtl/clocking/reset_controller.sv \
                    rtl/clocking/latency_monitor.sv tb/ctrl_dev/clock_status_ooc.sv

.PHONY: clock-status-ooc

clock-status-ooc:
	@mkdir -p $(CTRL_DIR)/clock-status
	yosys -q -l $(CTRL_DIR)/clock-status/synth.log \
	  -p "read_slang -v $(CELL_LIBRARY) $(CLOCK_STATUS_RTL) --top clock_status_ooc; synth_ecp5 -nowidelut -top clock_status_ooc -json $(CTRL_DIR)/clock-status/clock_status.json; tee -o $(CTRL_DIR)/clock-status/clock_status.stat stat"
	printf '%s\n' \
	  'ctx.addClock("clk_monitor", 124.0)' 'ctx.addClock("reference_clock", 170.2)' \
	  'ctx.addClock("standby_clock", 170.2)' 'ctx.addClock("clk_ethernet", 167.5)' \
	  'ctx.addClock("clk_capture_left", 170.2)' 'ctx.addClock("clk_capture_right", 170.2)' \
	  'ctx.addClock("clk_core", 127.5)' 'ctx.addClock("clk_control", 84.9)' \
	  > $(CTRL_DIR)/clock-status/clocks.py
	nextpnr-ecp5 $(DEVICE_FLAGS) --out-of-context --placer static --seed 1 \
	  --pre-pack $(CTRL_DIR)/clock-status/clocks.py --json $(CTRL_DIR)/clock-status/clock_status.json \
	  --report $(CTRL_DIR)/clock-status/report.json -q -l $(CTRL_DIR)/clock-status/pnr.log
	grep -E "Max frequency for clock|TRELLIS_COMB:|TRELLIS_FF:" $(CTRL_DIR)/clock-status/pnr.log | tail -12
	! grep -q "FAIL at" $(CTRL_DIR)/clock-status/pnr.log
