// ============================================================================
// core_lint.vlt  Verilator waivers for the core lint run
// ============================================================================

`verilator_config

// Shared packages carry constants for every block, not only the core.
lint_off -rule UNUSEDPARAM -file "*rtl/common/l1t_pkg.sv"
lint_off -rule UNUSEDPARAM -file "*rtl/gen/*.sv"

// The cell declarations are empty on purpose, synthesis supplies the cells.
lint_off -rule UNDRIVEN -file "*rtl/core/ecp5_logic_cells.sv"
lint_off -rule UNUSEDSIGNAL -file "*rtl/core/ecp5_logic_cells.sv"
lint_off -rule UNUSEDPARAM -file "*rtl/core/ecp5_logic_cells.sv"
lint_off -rule DECLFILENAME -file "*rtl/core/ecp5_logic_cells.sv"
