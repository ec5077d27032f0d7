module grebe_clamp #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             clamp_release,
  input  logic             scan_mode,
  input  logic [WIDTH-1:0] lane_value,
  output logic [WIDTH-1:0] clamped
);

  logic clamp_open;
  logic enable;

  // Each clamp keeps its own copy of the enable beside its gates. clamp_release is low while the lane
  // control is in reset, so the copy needs no reset of its own.
  always_ff @(posedge clk) begin
    clamp_open <= clamp_release;
  end

  // scan_mode is static during test and must never close a clamp, or the lane chains could not be flushed
  assign enable = clamp_open || scan_mode;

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
