// Core ground pad (VSS).
module gfec_pad_supply_vss;

  // The cell has only supply pins, so it must be kept by name.
  (* keep *)
  sg13g2_IOPadVss u_cell ();

endmodule
