`verilator_config
// ============================================================================
// lint.vlt  Verilator waivers for the register link
// ============================================================================

// register_link takes only the datagram type from the shared register package
lint_off -rule UNUSEDPARAM -file "*rtl/ctrl/ctrl_pkg.sv"

// Cell models carry the vendor cell names and the unused GSR parameter
lint_off -rule DECLFILENAME -file "*tb/ctrl_dev/*ddrx1f.sv"
lint_off -rule UNUSEDPARAM -file "*tb/ctrl_dev/*ddrx1f.sv"
