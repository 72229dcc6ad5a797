// Reset synchronizer: catches a reset pulse of any width and asserts and releases it on local clock edges.
module odtu_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  output logic rst                      // active high, synchronous to clk
);

  logic seen_n;
  logic reset_meta;
  logic rst_local;

  // Only this flop is cleared by the pin. Its output falls at any point in the cycle and can
  // go metastable on release, so both edges pass two plain flops before they reach
  // synchronous resets and clock-gate enables.
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      seen_n <= 1'b0;
    end else begin
      seen_n <= 1'b1;
    end
  end

  // The reset tree starts at a flop without an asynchronous clear, so it is timed from a
  // clock edge and not from the pin, which could not reach every register in one period.
  always_ff @(posedge clk) begin
    reset_meta <= !seen_n;
    rst_local  <= reset_meta;
  end

  // The tester drives the reset pin directly in scan mode.
  assign rst = test_mode ? !rst_async_n : rst_local;

endmodule
