// ============================================================================
// link_lint.vlt  Lint waivers for the link and crossing RTL
// ============================================================================

`verilator_config

// Shared package constants serve other blocks
lint_off -rule UNUSEDPARAM -file "*rtl/common/l1t_pkg.sv"

// Behavioural pad cell and clock models, never synthesized
lint_off -file "*sim/prims/*.sv"
lint_off -rule ZERODLY -file "*sim/prims/*.sv"

// DELAYF CFLAG stays open, because the receiver counts its own taps
lint_off -rule PINCONNECTEMPTY -file "*rtl/link/link_receiver_group.sv" -match "*CFLAG*"
