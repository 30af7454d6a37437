// ============================================================================
// core_lint.vlt  Verilator waivers for the core lint run
// ============================================================================

`verilator_config

// Shared packages carry constants for every block, not only the core.
lint_off -rule UNUSEDPARAM -file "*rtl/common/l1t_pkg.sv"
lint_off -rule UNUSEDPARAM -file "*rtl/gen/*.sv"
