# ============================================================================
# flow.mk  Synthesis, place and route and packing of the image
# ============================================================================

BUILD   ?= build
PYTHON  ?= python3
YOSYS   ?= yosys
NEXTPNR ?= nextpnr-ecp5
ECPPACK ?= ecppack

DEVICE_FLAGS := --85k --package CABGA554 --speed 7
LPF          := constraints/perseus_l1t.lpf
TOP          := l1t_top
TOP_DIR      := $(BUILD)/top
TARGETS      := flow/targets.toml

# The committed seed, and the three others that a release reports beside it
SEED         ?= 1
OTHER_SEEDS  ?= 2 3 4
SEEDS        := $(SEED) $(OTHER_SEEDS)

# Blocks that are replicated on purpose or counted as units of the budget.
# Each unit of flow/targets.toml must be kept, or the unit table refuses it.
KEEP_MODULES ?= link_receiver link_receiver_group road_mapper_unit ring_builder peak_finder \
                resolver control_block register_link readout monitor_block

# Packages are listed first, in directory order, for the tools that need
# them declared before use.
RTL_DIRS     := common gen cdc clocking link core resolver ctrl eth readout monitor top
RTL_PACKAGES := $(foreach dir,$(RTL_DIRS),$(sort $(wildcard rtl/$(dir)/*_pkg.sv)))
RTL_MODULES  := $(filter-out $(RTL_PACKAGES),$(foreach dir,$(RTL_DIRS),$(sort $(wildcard rtl/$(dir)/*.sv))))
TOP_FILES    := $(RTL_PACKAGES) $(RTL_MODULES)
LINT_WAIVERS := flow/lint_waivers.vlt $(wildcard rtl/*/*.vlt)

.PHONY: pinplan pinplan-check bringup-synth bringup-pnr synth fit-check pnr pnr-seeds pack ooc \
        hold-check top-lint

# ---------------------------------------------------------------- pin plan
pinplan:
	$(PYTHON) tools/pinplan.py generate

pinplan-check:
	$(PYTHON) tools/pinplan.py check

# ---------------------------------------------------------------- bring-up
SYNTH_SCRIPTS := tools/synth_image.py flow/elaborate.tcl flow/synth.tcl flow/check_netlist.tcl

$(TOP_DIR)/bringup/bringup_top.json: flow/bringup.f $(SYNTH_SCRIPTS) $(shell cat flow/bringup.f)
	mkdir -p $(@D)
	$(PYTHON) tools/synth_image.py --top bringup_top --files flow/bringup.f --out $(@D) \
		--jobs 1 --yosys $(YOSYS) > $(@D)/synth.log

bringup-synth: $(TOP_DIR)/bringup/bringup_top.json

bringup-pnr: $(TOP_DIR)/bringup/bringup_top.json
	$(NEXTPNR) $(DEVICE_FLAGS) --json $< --lpf $(LPF) --placer static --seed $(SEED) \
		--report $(TOP_DIR)/bringup/report.json --textcfg $(TOP_DIR)/bringup/bringup_top.config \
		-q -l $(TOP_DIR)/bringup/pnr.log; \
	status=$$?; \
	$(PYTHON) tools/report_pnr.py $(TOP_DIR)/bringup/report.json && exit $$status

# ---------------------------------------------------------------- synthesis
$(TOP_DIR)/files.f: $(TOP_FILES)
	mkdir -p $(@D)
	printf '%s\n' $(TOP_FILES) > $@

# Long stages are redone when the content of their inputs changes, not their
# dates: a new checkout over a kept build folder redoes nothing. The recipe
# always runs and compares a hash of the inputs, the tool version and the
# settings with the stamp left by the last successful run.
STAMP := $(PYTHON) tools/content_stamp.py
.PHONY: FORCE
FORCE:

# The image is synthesized in parts side by side: the top level with the
# kept blocks as black boxes, and each kept block alone.
SYNTH_JOBS ?= 3

$(TOP_DIR)/$(TOP).json: $(TOP_DIR)/files.f $(SYNTH_SCRIPTS) FORCE
	@if $(STAMP) check $(TOP_DIR)/synth.stamp --tool $(YOSYS) --text "$(KEEP_MODULES)" \
		--output $@ --output $(TOP_DIR)/utilization.txt $(TOP_FILES) $(SYNTH_SCRIPTS); then \
		echo "synthesis: inputs unchanged since $(TOP_DIR)/synth.stamp, not redone"; \
	else \
		rm -f $(TOP_DIR)/synth.stamp && \
		$(PYTHON) tools/synth_image.py --top $(TOP) --files $(TOP_DIR)/files.f --keep "$(KEEP_MODULES)" \
			--out $(TOP_DIR) --jobs $(SYNTH_JOBS) --yosys $(YOSYS) > $(TOP_DIR)/synth.log && \
		cat $(TOP_DIR)/synth.log && \
		$(STAMP) write $(TOP_DIR)/synth.stamp --tool $(YOSYS) --text "$(KEEP_MODULES)" \
			$(TOP_FILES) $(SYNTH_SCRIPTS); \
	fi

synth: $(TOP_DIR)/$(TOP).json
	grep -A 40 "design hierarchy" $(TOP_DIR)/utilization.txt

# ---------------------------------------------------------------- fit
# Packing only, in CI. The packed netlist gives the logic cells of each unit.
FIT_DIR := $(BUILD)/fit

fit-check: $(TOP_DIR)/$(TOP).json
	mkdir -p $(FIT_DIR)
	$(NEXTPNR) $(DEVICE_FLAGS) --json $< --lpf $(LPF) --pack-only --write $(FIT_DIR)/packed.json \
		-q -l $(FIT_DIR)/pack.log
	$(PYTHON) tools/fit_report.py --targets $(TARGETS) --log $(FIT_DIR)/pack.log \
		--netlist $< --packed $(FIT_DIR)/packed.json > $(FIT_DIR)/fit.txt; \
	status=$$?; cat $(FIT_DIR)/fit.txt; rm -f $(FIT_DIR)/packed.json; exit $$status

# ---------------------------------------------------------------- place and route
# The static placer stops in its strict legalisation of the image with every
# unit (81 % of the logic cells, 63 % of the flip-flops), so the analytic
# placer (heap) is the default. Its first runs of that image placed it, but
# had not finished routing when they were stopped (runs/full-pnr).
PLACER ?= heap

# Neither router finished the image with every unit: router1 still had two
# thirds of its arcs to route after 3,000 s, and router2's overuse grew again
# after its fifth pass (runs/full-pnr, sections 7 and 8). router1 routed the
# smaller image of section 6 and stays the default. PNR_THREADS is given to
# every stage that can use it.
ROUTER      ?= router1
PNR_THREADS ?= 3

# nextpnr runs without --timing-allow-fail or --lpf-allow-unconstrained, so a
# missed clock or an unconstrained port already stops it. The report is then
# checked against flow/targets.toml, and the stamp is written only when both
# pass, so that a failed run is never taken as up to date.
PNR_CHECK = $(PYTHON) tools/report_pnr.py --targets $(TARGETS) --lpf $(LPF)

$(BUILD)/pnr-%/routed.stamp: $(TOP_DIR)/$(TOP).json $(LPF) FORCE
	@mkdir -p $(@D)
	@if $(STAMP) check $@ --tool $(NEXTPNR) --text "$(DEVICE_FLAGS) placer $(PLACER) router $(ROUTER) seed $*" \
		--output $(@D)/report.json --output $(@D)/pnr.log $(TOP_DIR)/$(TOP).json $(LPF); then \
		echo "place and route seed $*: inputs unchanged since $@, not redone"; \
		status=0; \
	else \
		rm -f $(@D)/report.json $(@D)/pnr.log $@; \
		start=$$(date +%s); \
		$(NEXTPNR) $(DEVICE_FLAGS) --json $< --lpf $(LPF) --placer $(PLACER) --seed $* \
			--router $(ROUTER) --threads $(PNR_THREADS) \
			--report $(@D)/report.json --write $(@D)/routed.json --textcfg $(@D)/$(TOP).config \
			-q -l $(@D)/pnr.log; \
		status=$$?; \
		echo "nextpnr exit status $$status after $$(( $$(date +%s) - start )) s" > $(@D)/runtime.txt; \
		cat $(@D)/runtime.txt; \
	fi; \
	$(PNR_CHECK) $(@D)/report.json > $(@D)/summary.txt; \
	summary=$$?; \
	cat $(@D)/summary.txt; \
	test $$status -eq 0 && test $$summary -eq 0 && \
	$(STAMP) write $@ --tool $(NEXTPNR) --text "$(DEVICE_FLAGS) placer $(PLACER) router $(ROUTER) seed $*" $(TOP_DIR)/$(TOP).json $(LPF)

pnr: $(BUILD)/pnr-$(SEED)/routed.stamp

# Three runs side by side at most, since nextpnr places on one core each.
pnr-seeds: $(TOP_DIR)/$(TOP).json
	$(MAKE) -k -j 3 $(foreach seed,$(SEEDS),$(BUILD)/pnr-$(seed)/routed.stamp); \
	$(PNR_CHECK) --seeds $(foreach seed,$(SEEDS),$(BUILD)/pnr-$(seed)/report.json)

# ---------------------------------------------------------------- hold probe
# A clock delayed by three LUTs launches into a flop on the undelayed clock,
# so nextpnr must report a hold violation and stop. This shows that the hold
# analysis is alive in the installed nextpnr and that the report sees it.
HOLD_DIR := $(BUILD)/hold-probe

hold-check: flow/hold_probe.sv flow/hold_probe.lpf
	mkdir -p $(HOLD_DIR)
	$(YOSYS) -q -l $(HOLD_DIR)/synth.log -p "read_verilog -sv flow/hold_probe.sv" \
		-p "synth_ecp5 -nowidelut -top hold_probe -json $(HOLD_DIR)/hold_probe.json"
	! $(NEXTPNR) $(DEVICE_FLAGS) --json $(HOLD_DIR)/hold_probe.json --lpf flow/hold_probe.lpf \
		--seed $(SEED) --report $(HOLD_DIR)/report.json -q -l $(HOLD_DIR)/pnr.log
	grep "Hold/min time violation" $(HOLD_DIR)/pnr.log
	! $(PYTHON) tools/report_pnr.py $(HOLD_DIR)/report.json > $(HOLD_DIR)/summary.txt
	grep "hold violations" $(HOLD_DIR)/summary.txt

# ---------------------------------------------------------------- bitstream
pack: $(BUILD)/pnr-$(SEED)/routed.stamp
	$(ECPPACK) --compress $(BUILD)/pnr-$(SEED)/$(TOP).config $(BUILD)/pnr-$(SEED)/$(TOP).bit

# ---------------------------------------------------------------- out of context
ooc: $(TOP_DIR)/files.f
	test -n "$(MODULE)" && test -n "$(FREQ)"
	mkdir -p $(BUILD)/ooc-$(MODULE)
	MODULE=$(MODULE) FILE_LIST=$(TOP_DIR)/files.f OUT_DIR=$(BUILD)/ooc-$(MODULE) \
		$(YOSYS) -q -l $(BUILD)/ooc-$(MODULE)/synth.log -c flow/ooc.tcl
	$(NEXTPNR) $(DEVICE_FLAGS) --json $(BUILD)/ooc-$(MODULE)/$(MODULE).json --out-of-context \
		--freq $(FREQ) --placer static --seed $(SEED) --report $(BUILD)/ooc-$(MODULE)/report.json \
		-q -l $(BUILD)/ooc-$(MODULE)/pnr.log; \
	status=$$?; \
	$(PYTHON) tools/report_pnr.py $(BUILD)/ooc-$(MODULE)/report.json && exit $$status

# ---------------------------------------------------------------- lint
# Linting the whole image takes about 18 GB, as its testbench build does, so
# the two wait for each other on the testbench's lock. The yosys cell library
# has no DP16KD, so the lint reads the simulation model of the select RAM's
# block RAM, and its timescale is given to every other module.
IMAGE_LOCK ?= $(or $(TB_BUILD_LOCK),$(BUILD)/tb/image_build.lock)

top-lint: $(TOP_DIR)/files.f
	verilator --lint-only -Wall --top-module bringup_top flow/lint_waivers.vlt \
		-v $(shell yosys-config --datdir)/ecp5/cells_bb.v -f flow/bringup.f
	mkdir -p $(dir $(IMAGE_LOCK))
	flock $(IMAGE_LOCK) verilator --lint-only -Wall --top-module $(TOP) $(LINT_WAIVERS) \
		--timescale 1ns/1ps -v $(shell yosys-config --datdir)/ecp5/cells_bb.v -f $(TOP_DIR)/files.f sim/prims/dp16kd.sv
