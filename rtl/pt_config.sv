package pt_config;

  // matched-filter templates built
  localparam int NUM_TEMPLATES = 2;

  // wedge index width, 2**WEDGE_BITS wedges a revolution at most
  localparam int WEDGE_BITS = 9;

endpackage
