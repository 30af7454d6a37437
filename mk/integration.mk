# ============================================================================
# integration.mk  Aggregate checks used by continuous integration
# ============================================================================

.PHONY: lint pack-check mutations

# ---------------------------------------------------------------- lint
lint: core-lint link-lint ctrl-lint resolver-lint top-lint

# ---------------------------------------------------------------- packing
# Packing maps the synthesized netlist onto the device's cells and reports
# what it needs; placement is the release run's job.
pack-check: $(TOP_DIR)/$(TOP).json
	mkdir -p $(BUILD)/pack
	$(NEXTPNR) $(DEVICE_FLAGS) --json $< --lpf $(LPF) --pack-only \
		-l $(BUILD)/pack/pack.log
	grep -A 40 "Device utilisation" $(BUILD)/pack/pack.log

# ---------------------------------------------------------------- planted faults
mutations:
	$(PYTHON) tools/mutation.py run --build $(BUILD)

# ---------------------------------------------------------------- documents
.PHONY: doc-check

doc-check:
	$(PYTHON) tools/doc_check.py $(sort $(wildcard doc/*.rst))
