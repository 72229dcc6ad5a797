// Register ring node that stores, forwards and answers seven-byte frames.
module odtu_ring_node
  import odtu_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,

  // RING PORTS
  input  logic                        ring_in_valid,
  input  logic [7:0]                  ring_in,
  output logic                        ring_out_valid,
  output logic [7:0]                  ring_out,

  // REGISTER ACCESS
  output logic                        request,              // pulse
  output logic                        request_write,
  output logic [REG_ADDR_BITS-1:0]    request_addr,
  output logic [REG_DATA_BITS-1:0]    request_wdata,
  input  logic                        core_ready,
  input  logic                        response,             // pulse
  input  logic                        response_not_ready,
  input  logic [1:0]                  response_status,
  input  logic [REG_DATA_BITS-1:0]    response_rdata
);

  localparam int FRAME_BYTES = 7;

  typedef enum logic [1:0] {
    IDLE,
    DECIDE,
    WAIT,
    SEND
  } state_t;

  // PIN REGISTERS
  // No reset on the input registers, so nothing lies between pin and flop.
  logic       in_valid;
  logic [7:0] in_byte;

  always_ff @(posedge clk) begin
    in_valid <= ring_in_valid;
    in_byte  <= ring_in;
  end

  // FRAMING
  // The node listens from the first cycle after reset, so a byte is first taken from the
  // pin register in the fourth cycle after the reset pin rises.
  state_t                        state;
  logic                          listening;
  logic [2:0]                    byte_count;
  logic                          keep_frame;
  logic                          store;
  logic [FRAME_BYTES-1:0][7:0]   frame;
  logic                          not_ready;             // the frame is a not-ready response
  logic [2:0]                    send_count;

  assign store = listening && in_valid && (state == IDLE) && (byte_count == '0 || keep_frame);

  always_ff @(posedge clk) begin
    if (rst) begin
      listening  <= 1'b0;
      byte_count <= '0;
      keep_frame <= 1'b0;
    end else begin
      listening <= 1'b1;
      if (listening && in_valid) begin
        byte_count <= (byte_count == 3'(FRAME_BYTES - 1)) ? 3'd0 : byte_count + 3'd1;
        if (byte_count == '0) begin
          keep_frame <= (state == IDLE);
        end
      end else begin
        byte_count <= '0;
      end
    end
  end

  // FRAME FIELDS
  logic       is_response;
  logic       is_write;
  logic [3:0] hops;
  logic       for_us;

  assign is_response   = frame[0][7];
  assign is_write      = frame[0][6];
  assign hops          = frame[0][3:0];
  assign for_us        = !is_response && hops == '0;
  assign request       = (state == DECIDE) && for_us && core_ready;
  assign request_write = is_write;
  assign request_addr  = {frame[1][3:0], frame[2]};
  assign request_wdata = {frame[3], frame[4], frame[5], frame[6]};

  // NODE SEQUENCE
  always_ff @(posedge clk) begin
    if (rst) begin
      state      <= IDLE;
      frame      <= '0;
      not_ready  <= 1'b0;
      send_count <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (store) begin
            frame[byte_count] <= in_byte;
            if (byte_count == 3'(FRAME_BYTES - 1)) begin
              state <= DECIDE;
            end
          end
        end

        DECIDE: begin
          not_ready <= for_us && !core_ready;
          if (!for_us) begin
            if (!is_response) begin
              frame[0][3:0] <= hops - 4'd1;
            end
            state <= SEND;
          end else if (core_ready) begin
            state <= WAIT;
          end else begin
            frame[0] <= {1'b1, is_write, 2'd1, hops};
            state    <= SEND;
          end
        end

        // The core answers every access, as not ready if a reset absorbed it. Status and data
        // are taken as they are, since only the flag may change as a core reset begins, and
        // the flag replaces them on the way out.
        WAIT: begin
          if (response) begin
            not_ready <= response_not_ready;
            frame[0]  <= {1'b1, is_write, response_status, hops};
            if (!is_write) begin
              frame[3] <= response_rdata[31:24];
              frame[4] <= response_rdata[23:16];
              frame[5] <= response_rdata[15:8];
              frame[6] <= response_rdata[7:0];
            end
            state <= SEND;
          end
        end

        default: begin
          send_count <= send_count + 3'd1;
          if (send_count == 3'(FRAME_BYTES - 1)) begin
            send_count <= '0;
            state      <= IDLE;
          end
        end
      endcase
    end
  end

  // OUTPUT REGISTERS
  // A not-ready response carries status 1 and zero data bytes.
  logic [7:0] send_byte;

  always_comb begin
    send_byte = frame[send_count];
    if (not_ready && send_count == '0) begin
      send_byte[5:4] = 2'd1;
    end else if (not_ready && send_count >= 3'd3) begin
      send_byte = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_out_valid <= 1'b0;
      ring_out       <= '0;
    end else begin
      ring_out_valid <= (state == SEND);
      ring_out       <= (state == SEND) ? send_byte : 8'd0;
    end
  end

endmodule
