// Toggle handshake that carries one register access from the ring domain to the core domain.
module odtu_cdc_handshake
  import odtu_pkg::*;
(
  // RING SIDE
  input  logic                        ring_clk,
  input  logic                        ring_rst,
  input  logic                        ring_request,          // pulse, opens an access
  input  logic                        ring_request_write,    // held while the access is open
  input  logic [REG_ADDR_BITS-1:0]    ring_request_addr,
  input  logic [REG_DATA_BITS-1:0]    ring_request_wdata,
  output logic                        ring_core_ready,
  output logic                        ring_response,         // pulse, access done
  output logic                        ring_response_not_ready,
  output logic [1:0]                  ring_response_status,
  output logic [REG_DATA_BITS-1:0]    ring_response_rdata,

  // CORE SIDE
  input  logic                        core_clk,
  input  logic                        core_rst,
  input  logic                        scan_mode,
  output logic                        access_valid,          // pulse
  output logic                        access_write,
  output logic [REG_ADDR_BITS-1:0]    access_addr,
  output logic [REG_DATA_BITS-1:0]    access_wdata,
  input  logic                        access_done,           // pulse, response held until the next access
  input  logic [1:0]                  access_status,
  input  logic [REG_DATA_BITS-1:0]    access_rdata
);

  // RESETS ACROSS
  // Each side sees the other's synchronized reset through its own synchronizer. The copy
  // releases three local cycles after the source, so the far side has settled before the
  // near side takes up the handshake again.
  logic core_rst_ring;
  logic ring_rst_core;

  odtu_reset_sync u_core_rst_ring_sync (
    .clk         (ring_clk),
    .rst_async_n (!core_rst),
    .test_mode   (scan_mode),
    .rst         (core_rst_ring)
  );

  odtu_reset_sync u_ring_rst_core_sync (
    .clk         (core_clk),
    .rst_async_n (!ring_rst),
    .test_mode   (scan_mode),
    .rst         (ring_rst_core)
  );

  // RING SIDE
  logic request_toggle;
  logic request_open;
  logic ack_toggle;
  logic ack_ring;

  odtu_sync u_ack_sync (
    .clk      (ring_clk),
    .rst      (ring_rst),
    .async_in (ack_toggle),
    .sync_out (ack_ring)
  );

  // Every request toggle is answered by the core: by the access, or as not ready when the
  // core absorbed it in a reset. The ring side therefore waits for the answer even across a
  // core reset, since only the core knows whether it took the access. A core reset may set
  // the not-ready flag while the node samples it, so the flag goes to the node alone and is
  // never combined with the answer on this side.
  logic ack_not_ready;

  assign ring_core_ready         = !core_rst_ring;
  assign ring_response           = request_open && (ack_ring == request_toggle);
  assign ring_response_not_ready = ack_not_ready;
  assign ring_response_status    = access_status;
  assign ring_response_rdata     = access_rdata;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      request_toggle <= 1'b0;
      request_open   <= 1'b0;
    end else if (ring_request) begin
      request_toggle <= !request_toggle;
      request_open   <= 1'b1;
    end else if (ring_response) begin
      request_open <= 1'b0;
    end
  end

  // CORE SIDE
  logic       request_core;
  logic [1:0] settle;
  logic       absorb;
  logic       request_seen;
  logic       busy;
  logic       take;

  odtu_sync u_request_sync (
    .clk      (core_clk),
    .rst      (ring_rst_core),
    .async_in (request_toggle),
    .sync_out (request_core)
  );

  // After either reset the core keeps copying the request toggle for two more cycles, so a
  // toggle that the ring flipped as the reset began is never taken as a new access.
  always_ff @(posedge core_clk) begin
    if (core_rst || ring_rst_core) begin
      settle <= '0;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  assign absorb = core_rst || ring_rst_core || !settle[1];
  assign take   = !absorb && !busy && (request_core != request_seen);

  always_ff @(posedge core_clk) begin
    if (absorb) begin
      request_seen  <= request_core;
      ack_toggle    <= request_core;
      ack_not_ready <= 1'b1;
      busy          <= 1'b0;
      access_valid  <= 1'b0;
    end else begin
      access_valid <= take;
      if (take) begin
        request_seen <= request_core;
        busy         <= 1'b1;
      end else if (access_done) begin
        ack_toggle    <= request_seen;
        ack_not_ready <= 1'b0;
        busy          <= 1'b0;
      end
    end
  end

  // Request fields are held by the ring node while its toggle is open.
  always_ff @(posedge core_clk) begin
    if (take) begin
      access_write <= ring_request_write;
      access_addr  <= ring_request_addr;
      access_wdata <= ring_request_wdata;
    end
  end

endmodule
