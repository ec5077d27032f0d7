module grebe_clamp #(
  parameter int WIDTH = 1
) (
  input  logic             enable,
  input  logic [WIDTH-1:0] lane_value,
  output logic [WIDTH-1:0] clamped
);

  // one kit AND cell per bit, kept so the netlist check can find each one
  for (genvar index = 0; index < WIDTH; index++) begin : g_bit
    (* keep *)
    AND2x2_ASAP7_75t_R u_and (
      .A (lane_value[index]),
      .B (enable),
      .Y (clamped[index])
    );
  end

endmodule
