// ============================================================================
// core_pkg.sv  Types shared by the core front end
// ============================================================================

package core_pkg;

  import road_geometry_pkg::MAX_WINDOW_WIDTH;

  // ---------------------------------------------------------------- bundle
  typedef struct packed {
    logic                                  valid;
    logic [31:0]                           frame;
    logic [1:0]                            band;
    logic [11:0][19:0]                     peak;
    logic [4:0][MAX_WINDOW_WIDTH-1:0]      window;
    logic [4:0][6:0]                       origin;
    logic [4:0][11:0][1:0][2:0]            mask;
    logic                                  links_masked;
  } unit_band_t;

endpackage
