`timescale 1ns/1ps

// RESET SYNCHRONIZER
// The flop that drives rst and rst itself may change only in the time step of a rising edge
// of the local clock. Each change is judged 1 ps later, after every process of that time step
// has run, so that the order of the clock and the change within it does not matter.
module odtu_reset_sync_probe
  import odtu_model::*;
(
  input logic clk,
  input logic test_mode,
  input logic reset_input,               // data input of the flop that drives rst
  input logic rst
);

  realtime last_edge;
  realtime last_mode_change;
  realtime input_change;
  realtime rst_change;
  bit      armed;

  initial begin
    last_edge        = -1.0;
    last_mode_change = -1.0;
    armed            = 1'b0;
    probe_count++;
  end

  always @(posedge clk) begin
    last_edge = $realtime;
    armed     = 1'b1;
  end

  always @(test_mode)
    last_mode_change = $realtime;

  always @(reset_input) begin
    input_change = $realtime;
    #0.001;
    if (armed)
      assert (input_change == last_edge)
      else begin
        probe_failures++;
        $display("MISMATCH reset_sync at %.3f ns: %m: input of the reset flop changed %.3f ns after the last rising edge of its clock",
                 input_change, input_change - last_edge);
      end
  end

  always @(rst) begin
    rst_change = $realtime;
    #0.001;
    if (armed && !test_mode && last_mode_change != rst_change)
      assert (rst_change == last_edge)
      else begin
        probe_failures++;
        $display("MISMATCH reset_sync at %.3f ns: %m: rst changed %.3f ns after the last rising edge of its clock",
                 rst_change, rst_change - last_edge);
      end
  end

endmodule

// HANDSHAKE
// Counts the requests that the ring side hands over and the accesses that the core performs.
// The core never performs more accesses than it was handed requests.
module odtu_cdc_probe
  import odtu_model::*;
(
  input logic ring_clk,
  input logic ring_rst,
  input logic ring_request,
  input logic core_clk,
  input logic access_valid
);

  initial
    probe_count++;

  always @(posedge ring_clk)
    if (!ring_rst && ring_request)
      probe_requests++;

  always @(posedge core_clk)
    if (access_valid) begin
      probe_accesses++;
      assert (probe_accesses <= probe_requests)
      else begin
        probe_failures++;
        $display("MISMATCH core_access at %.3f ns: %m: access %0d without a request, %0d requests so far", $realtime,
                 probe_accesses, probe_requests);
      end
    end

endmodule

// REGISTER ANSWER
// The ring node may sample the core's answer in any cycle until it has taken it, so the
// answer registers may change only in the cycle of a completed access, never under a reset.
module odtu_answer_probe
  import odtu_model::*;
(
  input logic        clk,
  input logic        access_done,
  input logic [1:0]  access_status,
  input logic [31:0] access_rdata
);

  logic [33:0] answer;

  initial
    probe_count++;

  always @(negedge clk) begin
    if (!$isunknown(answer) && {access_status, access_rdata} !== answer) begin
      assert (access_done === 1'b1)
      else begin
        probe_failures++;
        $display("MISMATCH answer_stable at %.3f ns: %m: answer %h became %h without a completed access", $realtime,
                 answer, {access_status, access_rdata});
      end
    end
    answer = {access_status, access_rdata};
  end

endmodule

// Another version of the synchronizer names the data input of its last flop by defining
// RESET_FLOP_INPUT.
`ifndef RESET_FLOP_INPUT
`define RESET_FLOP_INPUT reset_meta
`endif

bind odtu_reset_sync odtu_reset_sync_probe u_probe (
  .clk         (clk),
  .test_mode   (test_mode),
  .reset_input (`RESET_FLOP_INPUT),
  .rst         (rst)
);

bind odtu_cdc_handshake odtu_cdc_probe u_probe (
  .ring_clk     (ring_clk),
  .ring_rst     (ring_rst),
  .ring_request (ring_request),
  .core_clk     (core_clk),
  .access_valid (access_valid)
);

bind odtu_regs odtu_answer_probe u_answer_probe (
  .clk           (clk),
  .access_done   (access_done),
  .access_status (access_status),
  .access_rdata  (access_rdata)
);
