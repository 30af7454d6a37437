// ============================================================================
// link_lint.vlt  Lint waivers of the link RTL, shared with the top level
// ============================================================================

`verilator_config

// The check bits of a data lane's word enter its parity a cycle early and are
// read whole only by timing lanes
lint_off -rule UNUSEDSIGNAL -file "*rtl/link/link_receiver_logic.sv" -match "*'window'*"
