# ============================================================================
# link.mk  Lint, simulation and out-of-context runs of the link block
# ============================================================================

BUILD       ?= build
LINK_BUILD  := $(BUILD)/link
YOSYS_DATA  := $(shell yosys-config --datdir 2>/dev/null)

LINK_PACKAGES := rtl/common/l1t_pkg.sv rtl/cdc/cdc_gray_pkg.sv
LINK_CDC      := rtl/cdc/cdc_sync.sv rtl/cdc/cdc_reset_sync.sv rtl/cdc/cdc_gray_sync.sv rtl/cdc/cdc_pulse.sv
LINK_FABRIC   := rtl/link/link_scan_engine.sv rtl/link/link_receiver_logic.sv rtl/link/link_receiver_fabric.sv
LINK_RTL      := $(LINK_FABRIC) rtl/link/link_receiver_group.sv rtl/link/link_receiver.sv \
                 rtl/link/frame_counter.sv rtl/link/output_slot_buffer.sv rtl/link/output_lane.sv
LINK_MODELS   := $(wildcard sim/prims/*.sv)
LINK_CLOCKING := rtl/clocking/capture_phase_align.sv
LINK_SOURCES  := $(LINK_PACKAGES) $(LINK_CDC) $(LINK_MODELS) $(LINK_CLOCKING) $(LINK_RTL)

LINK_SEEDS    ?= 1 2 3 4 5 6 7 8
LINK_PLUSARGS ?= +pll_lock_ns=2000

VERILATOR_SIM := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style
VERILATOR_LINT := verilator --lint-only -Wall --timing --timescale 1ns/1ps tb/link/link_lint.vlt rtl/link/link_lint.vlt

.PHONY: link-lint link-sim link-sim-icarus link-drift link-synth link-timing link-proof

# ---------------------------------------------------------------- lint
link-lint:
	$(VERILATOR_LINT) $(LINK_SOURCES) --top-module link_receiver
	$(VERILATOR_LINT) $(LINK_SOURCES) --top-module link_receiver_group
	$(VERILATOR_LINT) $(LINK_SOURCES) --top-module link_receiver_fabric -GTIMING_LANE=1
	$(VERILATOR_LINT) $(LINK_SOURCES) --top-module frame_counter
	$(VERILATOR_LINT) $(LINK_SOURCES) --top-module output_slot_buffer
	$(VERILATOR_LINT) $(LINK_SOURCES) --top-module output_lane
	$(VERILATOR_LINT) $(LINK_SOURCES) --top-module cdc_pulse
	$(VERILATOR_LINT) $(LINK_SOURCES) --top-module cdc_gray_sync
	$(VERILATOR_LINT) $(LINK_SOURCES) --top-module cdc_reset_sync

# ---------------------------------------------------------------- simulation
$(LINK_BUILD)/%/run: tb/link/%.sv $(LINK_SOURCES)
	@mkdir -p $(@D)
	$(VERILATOR_SIM) $(LINK_SOURCES) $< --top-module $* -Mdir $(@D) -o run

link-sim: $(LINK_BUILD)/link_receiver_tb/run $(LINK_BUILD)/link_group_tb/run $(LINK_BUILD)/output_path_tb/run \
          $(LINK_BUILD)/clock_models_tb/run
	for phase in 0 3 5 7; do $(LINK_BUILD)/clock_models_tb/run $(LINK_PLUSARGS) +pll_phase=$$phase || exit 1; done
	for phase in 0 1; do $(LINK_BUILD)/output_path_tb/run $(LINK_PLUSARGS) +clkdivf_phase=$$phase || exit 1; done
	for seed in $(LINK_SEEDS); do $(LINK_BUILD)/link_receiver_tb/run $(LINK_PLUSARGS) +seed=$$seed +clkdivf_seed=$$seed +pll_phase_seed=$$seed || exit 1; done
	for seed in $(LINK_SEEDS); do $(LINK_BUILD)/link_group_tb/run $(LINK_PLUSARGS) +seed=$$seed +clkdivf_seed=$$seed +pll_phase_seed=$$seed || exit 1; done
	for seed in $(LINK_SEEDS); do $(LINK_BUILD)/link_group_tb/run $(LINK_PLUSARGS) +seed=$$seed +clkdivf_seed=$$seed +pll_phase_seed=$$seed +phase_slip=1 || exit 1; done

# ---------------------------------------------------------------- drift
# One lane under the phase wander of the top-level drifting_phase scenario,
# 0.35 UI at the left and right periods. A fixed tap does not hold it, so
# the target fails and stays out of link-sim (runs/eye-tracking).
LINK_DRIFT_SEEDS ?= 1 2 3

link-drift: $(LINK_BUILD)/link_receiver_tb/run
	status=0; \
	for period in 400 700; do \
	  for seed in $(LINK_DRIFT_SEEDS); do \
	    $(LINK_BUILD)/link_receiver_tb/run $(LINK_PLUSARGS) +seed=$$seed +clkdivf_seed=$$seed +pll_phase_seed=$$seed \
	      +drift_period=$$period +drift_percent=35 > $(LINK_BUILD)/drift_$${period}_$$seed.log 2>&1 || status=1; \
	    echo "period $$period seed $$seed: $$(grep -E '^(drift  |FAIL|link_receiver_tb)' $(LINK_BUILD)/drift_$${period}_$$seed.log | tr -s ' ' | paste -sd ' ')"; \
	  done; \
	done; \
	exit $$status

link-sim-icarus:
	@mkdir -p $(LINK_BUILD)
	iverilog -g2012 -s clock_models_tb -o $(LINK_BUILD)/clock_models_tb.vvp $(LINK_MODELS) tb/link/clock_models_tb.sv
	vvp -n $(LINK_BUILD)/clock_models_tb.vvp $(LINK_PLUSARGS) +pll_phase=3
	iverilog -g2012 -s output_path_tb -o $(LINK_BUILD)/output_path_tb.vvp $(LINK_SOURCES) tb/link/output_path_tb.sv
	vvp -n $(LINK_BUILD)/output_path_tb.vvp $(LINK_PLUSARGS)
	iverilog -g2012 -s link_receiver_tb -o $(LINK_BUILD)/link_receiver_tb.vvp $(LINK_SOURCES) tb/link/link_receiver_tb.sv
	vvp -n $(LINK_BUILD)/link_receiver_tb.vvp $(LINK_PLUSARGS) +seed=1
	iverilog -g2012 -s link_group_tb -o $(LINK_BUILD)/link_group_tb.vvp $(LINK_SOURCES) tb/link/link_group_tb.sv
	vvp -n $(LINK_BUILD)/link_group_tb.vvp $(LINK_PLUSARGS) +seed=1
	vvp -n $(LINK_BUILD)/link_group_tb.vvp $(LINK_PLUSARGS) +seed=1 +phase_slip=1

# ---------------------------------------------------------------- synthesis
# read_slang needs the cell library to know the pad cell parameters.
LINK_GROUP_LANES ?= 3

link-synth:
	@mkdir -p $(LINK_BUILD)
	test -n "$(YOSYS_DATA)"
	yosys -q -l $(LINK_BUILD)/link_receiver_synth.log \
	  -p "read_slang $(YOSYS_DATA)/ecp5/cells_bb.v $(LINK_PACKAGES) $(LINK_FABRIC) rtl/link/link_receiver_group.sv rtl/link/link_receiver.sv --top link_receiver" \
	  -p "synth_ecp5 -top link_receiver" \
	  -p "tee -o $(LINK_BUILD)/link_receiver.stat stat"
	yosys -q -l $(LINK_BUILD)/link_receiver_group_synth.log \
	  -p "read_slang $(YOSYS_DATA)/ecp5/cells_bb.v $(LINK_PACKAGES) $(LINK_FABRIC) rtl/link/link_receiver_group.sv --top link_receiver_group -G LANES=$(LINK_GROUP_LANES)" \
	  -p "synth_ecp5 -top link_receiver_group" \
	  -p "tee -o $(LINK_BUILD)/link_receiver_group.stat stat"
	yosys -q -l $(LINK_BUILD)/link_capture_ooc_synth.log \
	  -p "read_slang $(LINK_PACKAGES) $(LINK_FABRIC) rtl/link/frame_counter.sv rtl/link/output_slot_buffer.sv tb/link/link_capture_ooc.sv --top link_capture_ooc" \
	  -p "synth_ecp5 -top link_capture_ooc -json $(LINK_BUILD)/link_capture_ooc.json" \
	  -p "tee -o $(LINK_BUILD)/link_capture_ooc.stat stat"
	yosys -q -l $(LINK_BUILD)/link_group_ooc_synth.log \
	  -p "read_slang $(LINK_PACKAGES) $(LINK_FABRIC) --top link_receiver_fabric -G LANES=$(LINK_GROUP_LANES)" \
	  -p "synth_ecp5 -top link_receiver_fabric -json $(LINK_BUILD)/link_group_ooc.json" \
	  -p "tee -o $(LINK_BUILD)/link_group_ooc.stat stat"
	! grep -q "MULT18X18D" $(LINK_BUILD)/link_capture_ooc.stat

# ---------------------------------------------------------------- timing
# nextpnr places on one thread, so the seeds run side by side. A group of
# receivers is timed alone as well, because the block's unpinned inputs let
# the placer spread the receivers over the die.
LINK_PNR_SEEDS ?= 1 2 3 4
LINK_PNR       := nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static \
                  --pre-pack tb/link/link_capture_clocks.py

link-timing: link-synth
	for seed in $(LINK_PNR_SEEDS); do \
	  $(LINK_PNR) --seed $$seed --json $(LINK_BUILD)/link_capture_ooc.json \
	    --report $(LINK_BUILD)/link_capture_ooc_$$seed.json -l $(LINK_BUILD)/link_capture_ooc_$$seed.log -q & \
	  $(LINK_PNR) --seed $$seed --json $(LINK_BUILD)/link_group_ooc.json \
	    --report $(LINK_BUILD)/link_group_ooc_$$seed.json -l $(LINK_BUILD)/link_group_ooc_$$seed.log -q & \
	done; wait
	status=0; \
	for seed in $(LINK_PNR_SEEDS); do \
	  for run in link_capture_ooc link_group_ooc; do \
	    result=$$(grep "Max frequency for clock 'clk_capture'" $(LINK_BUILD)/$${run}_$$seed.log | tail -1); \
	    echo "$$run seed $$seed: $${result#*: }"; \
	    case "$$result" in *PASS*) ;; *) status=1 ;; esac; \
	  done; \
	done; \
	exit $$status

# ---------------------------------------------------------------- proof
# The frame length and word placement properties of the board frame counter,
# and the f that the timing receiver hands it, are proved by induction. Each
# cover task shows that the cases of its proof are reachable under the
# assumptions. An unknown result fails like a failed proof.
LINK_PROOF := $(abspath $(LINK_BUILD))/proof

link-proof:
	@mkdir -p $(LINK_PROOF)
	status=0; \
	for run in frame_counter:prove frame_counter:cover frame_counter:place frame_counter:place_cover \
	           timing_word:prove timing_word:cover; do \
	  proof=$${run%%:*}; task=$${run#*:}; dir=$(LINK_PROOF)/$${proof}_$$task; \
	  rm -rf $$dir; \
	  ( cd formal/$$proof && timeout 1200 sby -f -d $$dir $$proof.sby $$task ) > $$dir.log 2>&1 || status=1; \
	  grep -q "^PASS" $$dir/status 2>/dev/null || status=1; \
	  echo "$$proof $$task: $$(head -c 200 $$dir/status 2>/dev/null || echo 'no status')"; \
	done; \
	exit $$status
