// ============================================================================
// lint_waivers.vlt  Verilator waivers for the image
// ============================================================================

`verilator_config

// Vendor black boxes
lint_off -file "*/share/yosys/ecp5/cells_bb.v"

// Unused primitive outputs are left open on purpose
lint_off -rule PINCONNECTEMPTY

// The force that closes the reference gate is also synchronized into the
// reference domain, so that the gate reopens only on a clean falling edge.
lint_off -rule SYNCASYNCNET -file "*rtl/clocking/reference_switch.sv"

// The three right spare pairs are reserved for links added later
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/l1t_top.sv" -match "*spare_lane*"
lint_off -rule UNUSEDPARAM -file "*rtl/top/lane_banks_pkg.sv" -match "*SPARE_LOWER_BANK*"

// Shared packages carry sizes that not every block uses
lint_off -rule UNUSEDPARAM -file "*rtl/common/l1t_pkg.sv"
lint_off -rule UNUSEDPARAM -file "*rtl/gen/*.sv"

// Only the bit position within a capture cycle sets the capture phase
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/l1t_top.sv" -match "*timing_bit_offset*"
