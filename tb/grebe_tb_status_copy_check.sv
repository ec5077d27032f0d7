module grebe_tb_status_copy_check #(
  parameter int WIDTH = 1
) (
  input logic clk,
  input logic ring_clk,
  input logic clk_rst_n,
  input logic ring_rst_n,
  input logic clk_acknowledge,
  input logic ring_acknowledge,
  input logic ring_take,
  input logic [WIDTH-1:0] clk_status,
  input bit run_finished
);
  timeunit 1ns;
  timeprecision 1ps;
  import grebe_tb_pkg::*;

  string here;
  realtime toggle_time = -1.0;
  realtime edge_time = -1.0;
  logic acknowledge_seen;
  logic [WIDTH-1:0] status_seen;
  realtime change_times[$];
  realtime reset_times[$];
  bit clk_reset_seen = 0;
  bit ring_reset_seen = 0;
  bit ring_in_reset = 0;
  bit take_pending = 0;
  realtime take_time;
  realtime take_toggle;
  int takes = 0;
  int hits = 0;
  int ring_resets = 0;
  int copy_resets = 0;

  // acknowledge in the two synchronizer stages, with the time of the toggle that each one carries
  logic first_value = 1'b0;
  logic second_value = 1'b0;
  realtime first_time = -1.0;
  realtime second_time = -1.0;

  // Every clk edge compares the word and the acknowledge with their values at the edge before, so a change
  // is dated one edge late, to the edge that made it. No value change is waited on, because simulators
  // differ in when they wake such a process for a port of a bound module.
  always @(posedge clk) begin
    if (clk_acknowledge !== acknowledge_seen) begin
      toggle_time = edge_time;
    end
    if (clk_status !== status_seen) begin
      change_times.push_back(edge_time);
    end
    acknowledge_seen = clk_acknowledge;
    status_seen = clk_status;
    edge_time = $realtime;

    // edges at which the bridge's reset copy acts
    if (clk_rst_n === 1'b0) begin
      clk_reset_seen = 1;
      reset_times.push_back($realtime);
    end
  end

  // A take is judged at the next ring_clk edge, once every clk edge up to it has been seen. The word must
  // not change after the toggle that the synchronizer carried, up to and including the take.
  always @(posedge ring_clk) begin
    if (take_pending) begin
      bit hit;
      hit = 0;
      foreach (reset_times[i]) begin
        hit |= reset_times[i] > take_toggle && reset_times[i] <= take_time;
      end
      foreach (change_times[i]) begin
        if (change_times[i] > take_toggle && change_times[i] <= take_time) begin
          string cause;
          cause = "";
          foreach (reset_times[j]) begin
            if (reset_times[j] == change_times[i]) begin
              cause = " as rst_n acted";
            end
          end
          fail($sformatf("%s: clk_status changed%0s at %0.3f ns, %0.3f ns after the acknowledge toggled and %0.3f ns before the ring_clk edge that took it",
                         here, cause, change_times[i], change_times[i] - take_toggle, take_time - change_times[i]));
          break;
        end
      end
      hits += int'(hit);
      takes++;
      while (change_times.size() > 0 && change_times[0] <= take_toggle) begin
        void'(change_times.pop_front());
      end
      while (reset_times.size() > 0 && reset_times[0] <= take_toggle) begin
        void'(reset_times.pop_front());
      end
      take_pending = 0;
    end

    if (ring_take === 1'b1 && clk_reset_seen && ring_reset_seen) begin
      if (ring_acknowledge !== second_value) begin
        fail($sformatf("%s: the acknowledge reads %b at the take and its copy in the check %b", here,
                       ring_acknowledge, second_value));
      end
      take_pending = 1;
      take_time = $realtime;
      take_toggle = second_time;
    end

    if (ring_rst_n !== 1'b1) begin
      ring_resets += int'(!ring_in_reset);
      ring_in_reset = 1;
      ring_reset_seen = 1;
      first_value = 1'b0;
      second_value = 1'b0;
      first_time = -1.0;
      second_time = -1.0;
    end else begin
      ring_in_reset = 0;
      second_value = first_value;
      second_time = first_time;
      first_value = clk_acknowledge;
      first_time = (clk_acknowledge !== acknowledge_seen) ? edge_time : toggle_time;
    end
  end

  // Runs given +copy_resets=N must have put rst_n between a toggle and its take at least N/4 times.
  initial begin
    here = $sformatf("%m");
    void'($value$plusargs("copy_resets=%d", copy_resets));
  end

  always @(posedge run_finished) begin
    note($sformatf("%s: %0d copies taken, %0d of them with rst_n acting between the toggle and the take, %0d ring resets",
                   here, takes, hits, ring_resets));
    if (hits < copy_resets / 4) begin
      fail($sformatf("%s: rst_n acted between the toggle and the take of %0d copies, fewer than %0d", here, hits,
                     copy_resets / 4));
    end
  end

endmodule

// Bound to the bridge of either top, since the check reads the clk side's word and the ring side's take.
bind grebe_ring_bridge grebe_tb_status_copy_check #(
  .WIDTH ($bits(clk_status))
) u_status_copy_check (
  .clk              (clk),
  .ring_clk         (ring_clk),
  .clk_rst_n        (clk_rst_n),
  .ring_rst_n       (ring_rst_n),
  .clk_acknowledge  (clk_acknowledge),
  .ring_acknowledge (ring_acknowledge),
  .ring_take        (ring_launch && !ring_discard),
  .clk_status       (clk_status),
  .run_finished     (grebe_lzw_tb.run_finished)
);
