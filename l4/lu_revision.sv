// ----------------------------------------------------------------------------
// lu_revision.sv  Metal-programmable revision field
// ----------------------------------------------------------------------------

module lu_revision #(
  parameter logic [7:0] VALUE = 8'd1
) (
  output logic [7:0] revision
);

  // Each bit has a high and a low tie cell side by side, both kept, so
  // that a metal-only change sets the bit by moving its wire to the other
  // cell of the pair.
  for (genvar index = 0; index < 8; index++) begin : g_bit
    logic high;
    logic low;

    TIEHIx1_ASAP7_75t_R u_high (
      .H (high)
    );

    TIELOx1_ASAP7_75t_R u_low (
      .L (low)
    );

    assign revision[index] = VALUE[index] ? high : low;
  end

endmodule
