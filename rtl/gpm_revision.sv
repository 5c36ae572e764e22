module gpm_revision #(
  parameter logic [7:0] VALUE = 8'd0
) (
  output logic [7:0] revision
);

  // tie pairs, one per bit
  // Both cells of a pair are always built and kept through synthesis, so a metal-only revision
  // moves the bit's net from one cell to the other and changes no cell.
  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_bit
    logic high;
    logic low;

    (* dont_touch = "true" *)
    TIEHIx1_ASAP7_75t_R u_tie_high (
      .H (high)
    );

    (* dont_touch = "true" *)
    TIELOx1_ASAP7_75t_R u_tie_low (
      .L (low)
    );

    assign revision[bit_index] = VALUE[bit_index] ? high : low;
  end

endmodule
