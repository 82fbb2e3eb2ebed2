// IO ground pad (IOVSS).
module gfec_pad_supply_iovss;

  // The cell has only supply pins, so it must be kept by name.
  (* keep *)
  sg13g2_IOPadIOVss u_cell ();

endmodule
