package pt_config;

  // matched-filter templates built
  localparam int NUM_TEMPLATES = 2;

endpackage
