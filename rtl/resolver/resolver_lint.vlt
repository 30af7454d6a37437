`verilator_config
// ============================================================================
// resolver_lint.vlt  Lint waivers of the resolver
// ============================================================================

// Shared packages carry sizes and offsets for every block
lint_off -rule UNUSEDPARAM -file "*rtl/common/l1t_pkg.sv"
lint_off -rule UNUSEDPARAM -file "*rtl/gen/road_geometry_pkg.sv"
