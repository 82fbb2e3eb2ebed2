// IO supply pad (IOVDD).
module gfec_pad_supply_iovdd;

  // The cell has only supply pins, so it must be kept by name.
  (* keep *)
  sg13g2_IOPadIOVdd u_cell ();

endmodule
