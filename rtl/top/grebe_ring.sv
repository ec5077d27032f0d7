module grebe_ring #(
  parameter int          NUM_LANES = 8,
  parameter logic [15:0] RING_BASE = 16'h0100
) (
  input  logic                       ring_clk,
  input  logic                       ring_rst_n,

  input  logic                       ring_in_valid,
  input  logic                       ring_in_write,
  input  logic                       ring_in_ack,
  input  logic [15:0]                ring_in_addr,
  input  logic [31:0]                ring_in_data,
  output logic                       ring_out_valid,
  output logic                       ring_out_write,
  output logic                       ring_out_ack,
  output logic [15:0]                ring_out_addr,
  output logic [31:0]                ring_out_data,

  output logic [NUM_LANES-1:0]       isolation_off,
  output logic [NUM_LANES-1:0]       lane_run,
  output logic [NUM_LANES-1:0]       bist_start,
  output logic [NUM_LANES-1:0]       refused_clear,
  output logic [NUM_LANES-1:0]       dropped_clear,
  output logic [NUM_LANES-1:0]       aborted_clear,
  output logic                       bad_tid_clear,

  input  logic [NUM_LANES-1:0]       bist_running,
  input  logic [NUM_LANES-1:0]       bist_complete,
  input  logic [NUM_LANES-1:0]       refused,
  input  logic [NUM_LANES-1:0]       busy,
  input  logic [NUM_LANES-1:0]       packet_open,
  input  logic [NUM_LANES-1:0]       dropped,
  input  logic [NUM_LANES-1:0]       aborted,
  input  logic [15:0]                bad_tid_count,
  input  logic [NUM_LANES-1:0][11:0] bist_fail,
  input  logic [NUM_LANES-1:0][15:0] strips_done
);

  localparam logic [7:0] ID = 8'h00;
  localparam logic [7:0] ISOLATE = 8'h04;
  localparam logic [7:0] LANE_RESET = 8'h08;
  localparam logic [7:0] BIST_START = 8'h0C;
  localparam logic [7:0] BIST_STATE = 8'h10;
  localparam logic [7:0] BIST_REFUSED = 8'h14;
  localparam logic [7:0] STATUS = 8'h18;
  localparam logic [7:0] DROPPED = 8'h1C;
  localparam logic [7:0] ABORTED = 8'h20;
  localparam logic [7:0] BAD_TID = 8'h24;
  localparam logic [1:0] BIST_FAIL_GROUP = 2'b01;
  localparam logic [1:0] STRIPS_DONE_GROUP = 2'b10;

  logic [7:0]  version;
  logic        hit;
  logic        write_hit;
  logic [7:0]  offset;
  logic [3:0]  lane_index;
  logic [31:0] read_value;
  logic [NUM_LANES-1:0] isolated;
  logic [NUM_LANES-1:0] in_reset;

  // the layout version, held by tie cells that a metal change can rewire
  grebe_revision #(.VERSION(8'h04)) u_revision (.version(version));

  // frames for this node
  assign offset = ring_in_addr[7:0];
  assign lane_index = offset[5:2];
  assign hit = ring_in_valid && !ring_in_ack && ring_in_addr[15:8] == RING_BASE[15:8];
  assign write_hit = hit && ring_in_write;

  // register reads
  assign isolated = ~isolation_off;
  assign in_reset = ~lane_run;

  always_comb begin
    read_value = '0;
    case (offset)
      ID:           read_value = {16'h4C5A, version, 8'(NUM_LANES)};
      ISOLATE:      read_value = 32'(isolated);
      LANE_RESET:   read_value = 32'(in_reset);
      BIST_STATE:   read_value = {16'd0, 8'(bist_complete), 8'(bist_running)};
      BIST_REFUSED: read_value = 32'(refused);
      STATUS:       read_value = {16'd0, 8'(packet_open), 8'(busy)};
      DROPPED:      read_value = 32'(dropped);
      ABORTED:      read_value = 32'(aborted);
      BAD_TID:      read_value = {16'd0, bad_tid_count};
      default: begin
        for (int lane = 0; lane < NUM_LANES; lane++) begin
          if (offset[1:0] == 2'b00 && lane_index == 4'(lane)) begin
            if (offset[7:6] == BIST_FAIL_GROUP) begin
              read_value = {20'd0, bist_fail[lane]};
            end
            if (offset[7:6] == STRIPS_DONE_GROUP) begin
              read_value = {16'd0, strips_done[lane]};
            end
          end
        end
      end
    endcase
  end

  // lane controls are stored as release bits, so a reset of either domain leaves every lane isolated and in reset
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      isolation_off <= '0;
      lane_run <= '0;
    end else if (write_hit) begin
      if (offset == ISOLATE) begin
        isolation_off <= ~ring_in_data[NUM_LANES-1:0];
      end
      if (offset == LANE_RESET) begin
        lane_run <= ~ring_in_data[NUM_LANES-1:0];
      end
    end
  end

  // write strobes for the clk domain
  assign bist_start = (write_hit && offset == BIST_START) ? ring_in_data[NUM_LANES-1:0] : '0;
  assign refused_clear = (write_hit && offset == BIST_REFUSED) ? ring_in_data[NUM_LANES-1:0] : '0;
  assign dropped_clear = (write_hit && offset == DROPPED) ? ring_in_data[NUM_LANES-1:0] : '0;
  assign aborted_clear = (write_hit && offset == ABORTED) ? ring_in_data[NUM_LANES-1:0] : '0;
  assign bad_tid_clear = write_hit && offset == BAD_TID;

  // every frame leaves one ring_clk cycle after it enters
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_write <= 1'b0;
      ring_out_ack <= 1'b0;
      ring_out_addr <= '0;
      ring_out_data <= '0;
    end else begin
      ring_out_valid <= ring_in_valid;
      ring_out_write <= ring_in_write;
      ring_out_ack <= ring_in_ack || hit;
      ring_out_addr <= ring_in_addr;
      ring_out_data <= (hit && !ring_in_write) ? read_value : ring_in_data;
    end
  end

endmodule
