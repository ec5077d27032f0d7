// The version field of ID. Each bit comes from a tie cell of its own, which synthesis and layout keep, so that
// a later revision can change the field in metal alone: a bit is moved to the output of a spare inverter
// beside the tie cells, whose input the bit's own tie cell then drives.
module grebe_revision #(
  parameter logic [7:0] VERSION = 8'h02
) (
  output logic [7:0] version
);

  for (genvar b = 0; b < 8; b++) begin : g_bit
    if (VERSION[b]) begin : g_high
      TIEHIx1_ASAP7_75t_R u_tie (.H(version[b]));
    end else begin : g_low
      TIELOx1_ASAP7_75t_R u_tie (.L(version[b]));
    end
  end

endmodule
