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
SEED         ?= 1
SEEDS        ?= 1 2 3 4

# Blocks that are replicated on purpose or placed as units
KEEP_MODULES ?= link_receiver link_receiver_group road_mapper_unit

# Packages are listed first, in directory order, for the tools that need
# them declared before use.
RTL_DIRS     := common gen cdc clocking link core resolver ctrl eth top
RTL_PACKAGES := $(foreach dir,$(RTL_DIRS),$(sort $(wildcard rtl/$(dir)/*_pkg.sv)))
RTL_MODULES  := $(filter-out $(RTL_PACKAGES),$(foreach dir,$(RTL_DIRS),$(sort $(wildcard rtl/$(dir)/*.sv))))
TOP_FILES    := $(RTL_PACKAGES) $(RTL_MODULES)
LINT_WAIVERS := flow/lint_waivers.vlt $(wildcard rtl/*/*.vlt)

.PHONY: pinplan pinplan-check bringup-synth bringup-pnr synth pnr pnr-seeds pack ooc top-lint

# ---------------------------------------------------------------- pin plan
pinplan:
	$(PYTHON) tools/pinplan.py generate

pinplan-check:
	$(PYTHON) tools/pinplan.py check

# ---------------------------------------------------------------- bring-up
$(TOP_DIR)/bringup/bringup_top.json: flow/bringup.f flow/synth.tcl $(shell cat flow/bringup.f)
	mkdir -p $(@D)
	TOP=bringup_top FILE_LIST=flow/bringup.f OUT_DIR=$(@D) KEEP_MODULES= \
		$(YOSYS) -q -l $(@D)/synth.log -c flow/synth.tcl

bringup-synth: $(TOP_DIR)/bringup/bringup_top.json

bringup-pnr: $(TOP_DIR)/bringup/bringup_top.json
	$(NEXTPNR) $(DEVICE_FLAGS) --json $< --lpf $(LPF) --placer static --seed $(SEED) \
		--report $(TOP_DIR)/bringup/report.json --textcfg $(TOP_DIR)/bringup/bringup_top.config \
		-q -l $(TOP_DIR)/bringup/pnr.log; \
	status=$$?; \
	$(PYTHON) tools/report_pnr.py --require-pass $(TOP_DIR)/bringup/report.json && exit $$status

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

$(TOP_DIR)/$(TOP).json: $(TOP_DIR)/files.f flow/synth.tcl FORCE
	@if $(STAMP) check $(TOP_DIR)/synth.stamp --tool $(YOSYS) --text "$(KEEP_MODULES)" \
		--output $@ --output $(TOP_DIR)/utilization.txt $(TOP_FILES) flow/synth.tcl; then \
		echo "synthesis: inputs unchanged since $(TOP_DIR)/synth.stamp, not redone"; \
	else \
		rm -f $(TOP_DIR)/synth.stamp && \
		TOP=$(TOP) FILE_LIST=$(TOP_DIR)/files.f OUT_DIR=$(@D) KEEP_MODULES="$(KEEP_MODULES)" \
			$(YOSYS) -q -l $(@D)/synth.log -c flow/synth.tcl && \
		$(STAMP) write $(TOP_DIR)/synth.stamp --tool $(YOSYS) --text "$(KEEP_MODULES)" \
			$(TOP_FILES) flow/synth.tcl; \
	fi

synth: $(TOP_DIR)/$(TOP).json
	grep -A 40 "design hierarchy" $(TOP_DIR)/utilization.txt

# ---------------------------------------------------------------- place and route
# The stamp is written only when nextpnr succeeds, so that a failed run is
# never taken as up to date. The report is summarized either way.
$(BUILD)/pnr-%/routed.stamp: $(TOP_DIR)/$(TOP).json $(LPF) FORCE
	@mkdir -p $(@D)
	@if $(STAMP) check $@ --tool $(NEXTPNR) --text "$(DEVICE_FLAGS) seed $*" \
		--output $(@D)/report.json $(TOP_DIR)/$(TOP).json $(LPF); then \
		echo "place and route seed $*: inputs unchanged since $@, not redone"; \
		cat $(@D)/summary.txt; \
	else \
		rm -f $(@D)/report.json $@; \
		start=$$(date +%s); \
		$(NEXTPNR) $(DEVICE_FLAGS) --json $< --lpf $(LPF) --placer static --seed $* \
			--report $(@D)/report.json --write $(@D)/routed.json --textcfg $(@D)/$(TOP).config \
			-q -l $(@D)/pnr.log; \
		status=$$?; \
		echo "nextpnr exit status $$status after $$(( $$(date +%s) - start )) s" > $(@D)/runtime.txt; \
		cat $(@D)/runtime.txt; \
		$(PYTHON) tools/report_pnr.py $(@D)/report.json > $(@D)/summary.txt; \
		summary=$$?; \
		cat $(@D)/summary.txt; \
		test $$status -eq 0 && test $$summary -eq 0 && \
		$(STAMP) write $@ --tool $(NEXTPNR) --text "$(DEVICE_FLAGS) seed $*" $(TOP_DIR)/$(TOP).json $(LPF); \
	fi

pnr: $(BUILD)/pnr-$(SEED)/routed.stamp

pnr-seeds: $(TOP_DIR)/$(TOP).json
	$(MAKE) -k -j $(words $(SEEDS)) $(foreach seed,$(SEEDS),$(BUILD)/pnr-$(seed)/routed.stamp); \
	status=$$?; \
	$(PYTHON) tools/report_pnr.py $(foreach seed,$(SEEDS),$(BUILD)/pnr-$(seed)/report.json) && exit $$status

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
top-lint: $(TOP_DIR)/files.f
	verilator --lint-only -Wall --top-module bringup_top flow/lint_waivers.vlt \
		-v $(shell yosys-config --datdir)/ecp5/cells_bb.v -f flow/bringup.f
	verilator --lint-only -Wall --top-module $(TOP) $(LINT_WAIVERS) \
		-v $(shell yosys-config --datdir)/ecp5/cells_bb.v -f $(TOP_DIR)/files.f
