package sfb_pkg;

  // hash levels per bin set, chosen from the first synthesis
  localparam int LEVELS = 3;

endpackage
