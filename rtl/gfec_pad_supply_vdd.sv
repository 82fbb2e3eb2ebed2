// Core supply pad (VDD).
module gfec_pad_supply_vdd;

  // The cell has only supply pins, so it must be kept by name.
  (* keep *)
  sg13g2_IOPadVdd u_cell ();

endmodule
