// GMP sink of every channel, decoding Cm and the C8D sum with the channel context.
module odtu_gmp_decode
  import odtu_pkg::*;
#(
  parameter int N_CHAN = 40
) (
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            scan_en,

  // OVERHEAD
  input  logic                            jc_done,
  input  logic [4:0]                      jc_frame,
  input  logic [N_SLOT-1:0][47:0]         jc_bytes,

  // CONFIGURATION
  input  logic [N_CHAN-1:0]               cfg_chan_enable,
  input  logic [N_CHAN-1:0][5:0]          cfg_chan_last,
  input  logic [N_CHAN-1:0][5:0]          cfg_chan_ts,

  // SINK STATE
  output logic [N_CHAN-1:0][CM_BITS-1:0]  gmp_cm,
  output logic [N_CHAN-1:0]               gmp_sync,
  output logic [N_CHAN-1:0][6:0]          gmp_cnd,

  // CONTEXT ACCESS
  input  logic                            ctx_request,      // pulse
  input  logic                            ctx_clear,        // with ctx_request: clear the error counts
  input  logic [5:0]                      ctx_chan,
  output logic                            ctx_ack,          // pulse
  output logic [CND_BITS-1:0]             ctx_sigma,
  output logic [15:0]                     ctx_crc6_errors,
  output logic [15:0]                     ctx_crc9_errors
);

  localparam int CM_MAX = 952;

  typedef enum logic [2:0] {
    INIT,
    IDLE,
    READ,
    FETCH,
    CHECK,
    WRITE
  } state_t;

  typedef enum logic [1:0] {
    OP_DECODE,
    OP_READ,
    OP_CLEAR
  } op_t;

  // CRC CHECKS
  // Both run over the data followed by the CRC, so a good block leaves no remainder.
  function automatic logic crc6_good(input logic [17:0] block);
    logic [5:0] remainder;
    logic       feedback;
    remainder = '0;
    for (int i = 17; i >= 0; i--) begin
      feedback  = remainder[5] ^ block[i];
      remainder = {remainder[4:0], 1'b0} ^ (feedback ? 6'b001101 : 6'b000000);
    end
    return remainder == '0;
  endfunction

  function automatic logic crc9_good(input logic [26:0] block);
    logic [8:0] remainder;
    logic       feedback;
    remainder = '0;
    for (int i = 26; i >= 0; i--) begin
      feedback  = remainder[8] ^ block[i];
      remainder = {remainder[7:0], 1'b0} ^ (feedback ? 9'b000001101 : 9'b000000000);
    end
    return remainder == '0;
  endfunction

  // SEQUENCER
  state_t                   state;
  op_t                      op;
  logic [5:0]               op_chan;
  logic [5:0]               init_addr;
  logic                     frame_pending;
  logic [4:0]               pending_frame;
  logic                     request_pending;
  logic                     request_clear;
  logic [5:0]               request_chan;
  logic [N_CHAN-1:0]        hits;
  logic [N_CHAN-1:0]        has_slots;
  logic [N_CHAN-1:0]        frame_hits;
  logic [N_CHAN-1:0]        live_hits;
  logic [5:0]               hit_chan;

  // A channel with no slots is never decoded, since its last slot field may name another
  // channel's slot. A decode still waiting when its channel is given no slots is skipped.
  always_comb begin
    for (int c = 0; c < N_CHAN; c++) begin
      has_slots[c]  = cfg_chan_ts[c] != '0;
      frame_hits[c] = cfg_chan_enable[c] && has_slots[c] && (cfg_chan_last[c][5:1] == pending_frame);
    end
    live_hits = hits & has_slots;
  end

  always_comb begin
    hit_chan = '0;
    for (int c = N_CHAN - 1; c >= 0; c--) begin
      if (live_hits[c]) begin
        hit_chan = 6'(c);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state           <= INIT;
      op              <= OP_DECODE;
      op_chan         <= '0;
      init_addr       <= '0;
      frame_pending   <= 1'b0;
      pending_frame   <= '0;
      request_pending <= 1'b0;
      request_clear   <= 1'b0;
      request_chan    <= '0;
      hits            <= '0;
    end else begin
      if (jc_done) begin
        frame_pending <= 1'b1;
        pending_frame <= jc_frame;
      end

      if (ctx_request) begin
        request_pending <= 1'b1;
        request_clear   <= ctx_clear;
        request_chan    <= ctx_chan;
      end

      case (state)
        INIT: begin
          init_addr <= init_addr + 6'd1;
          if (init_addr == 6'(N_CHAN - 1)) begin
            state <= IDLE;
          end
        end

        // Register requests go first, so a clear meeting a decode is counted after it.
        IDLE: begin
          if (request_pending) begin
            request_pending <= ctx_request;
            op              <= request_clear ? OP_CLEAR : OP_READ;
            op_chan         <= request_chan;
            state           <= READ;
          end else if (live_hits != '0) begin
            hits[hit_chan] <= 1'b0;
            op             <= OP_DECODE;
            op_chan        <= hit_chan;
            state          <= READ;
          end else if (frame_pending && !jc_done) begin
            frame_pending <= 1'b0;
            hits          <= frame_hits;
          end
        end

        READ: begin
          state <= FETCH;
        end

        FETCH: begin
          state <= (op == OP_READ) ? IDLE : CHECK;
        end

        CHECK: begin
          state <= WRITE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // CONTEXT MACRO
  // Word layout: C8D sum on 17:0, CRC-6 failures on 33:18, CRC-9 or OP failures on 49:34.
  logic        read_enable;
  logic [5:0]  read_addr;
  logic [63:0] read_data;
  logic        write_enable;
  logic [5:0]  write_addr;
  logic [63:0] write_data;
  logic [63:0] result_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_enable  <= 1'b0;
      read_addr    <= '0;
      write_enable <= 1'b0;
      write_addr   <= '0;
      write_data   <= '0;
    end else begin
      read_enable  <= (state == IDLE) && (request_pending || live_hits != '0);
      read_addr    <= request_pending ? request_chan : hit_chan;
      write_enable <= (state == INIT) || (state == CHECK);
      write_addr   <= (state == INIT) ? init_addr : op_chan;
      write_data   <= (state == INIT) ? '0 : result_word;
    end
  end

  odtu_tpram_64x64 u_ctx (
    .clk          (clk),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_data   (write_data),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .read_data    (read_data)
  );

  // CHANNEL AND JC FETCH
  logic [5:0]               op_slot;
  logic [47:0]              jc;
  logic [CM_BITS-1:0]       expected_cm;
  logic                     was_sync;
  logic                     was_accepted;
  logic [5:0]               ts;
  logic [N_CHAN-1:0]        sigma_accepted;

  assign op_slot = cfg_chan_last[op_chan];

  always_ff @(posedge clk) begin
    if (rst) begin
      jc           <= '0;
      expected_cm  <= '0;
      was_sync     <= 1'b0;
      was_accepted <= 1'b0;
      ts           <= '0;
    end else if (state == READ) begin
      jc           <= jc_bytes[op_slot];
      expected_cm  <= gmp_cm[op_chan];
      was_sync     <= gmp_sync[op_chan];
      was_accepted <= sigma_accepted[op_chan];
      ts           <= cfg_chan_ts[op_chan];
    end
  end

  // JC FIELDS
  logic [7:0]               jc1;
  logic [7:0]               jc2;
  logic [7:0]               jc3;
  logic [7:0]               jc4;
  logic [7:0]               jc5;
  logic [7:0]               jc6;
  logic [CM_BITS-1:0]       received_cm;
  logic                     ii;
  logic                     di;
  logic [CND_BITS-1:0]      received_sigma;

  assign jc1            = jc[47:40];
  assign jc2            = jc[39:32];
  assign jc3            = jc[31:24];
  assign jc4            = jc[23:16];
  assign jc5            = jc[15:8];
  assign jc6            = jc[7:0];
  assign received_cm    = {jc1[5:0], jc2[5:2]};
  assign ii             = jc2[1];
  assign di             = jc2[0];
  assign received_sigma = {jc4[6:0], jc1[7:6], jc5[6:0], jc2[7:6]};

  // CM CHANGE
  // Each change is sent as the expected Cm with fixed bits inverted, II and DI included.
  localparam logic [11:0] INVERT_PLUS1  = 12'b1010101010_10;
  localparam logic [11:0] INVERT_MINUS1 = 12'b1001011001_01;
  localparam logic [11:0] INVERT_PLUS2  = 12'b0101100101_10;
  localparam logic [11:0] INVERT_MINUS2 = 12'b0110010110_01;

  logic [11:0]              inverted;
  logic                     cm_crc_good;
  logic                     sigma_good;
  logic                     full_valid;
  logic [2:0]               full_delta;
  logic                     jc1_valid;
  logic [2:0]               jc1_delta;
  logic                     jc2_valid;
  logic [2:0]               jc2_delta;
  logic                     take_received;
  logic                     take_delta;
  logic [2:0]               delta;

  assign inverted    = {received_cm ^ expected_cm, ii, di};
  assign cm_crc_good = crc6_good({jc1[5:0], jc2[5:0], jc3[5:0]});

  // Bit 1 (the MSB) of JC4 and JC5 is RES and bit 1 of JC6 is OP, their odd parity.
  assign sigma_good  = crc9_good({received_sigma, jc6[6:0], jc3[7:6]}) && (jc4[7] ^ jc5[7] ^ jc6[7]);

  always_comb begin
    full_valid = 1'b1;
    full_delta = 3'd0;
    case (inverted)
      INVERT_PLUS1:  full_delta = 3'd1;
      INVERT_MINUS1: full_delta = 3'd7;
      INVERT_PLUS2:  full_delta = 3'd2;
      INVERT_MINUS2: full_delta = 3'd6;
      default:       full_valid = 1'b0;
    endcase
  end

  always_comb begin
    jc1_valid = 1'b1;
    jc1_delta = 3'd0;
    case (inverted[11:6])
      6'b000000:                jc1_delta = 3'd0;
      INVERT_PLUS1[11:6]:       jc1_delta = 3'd1;
      INVERT_MINUS1[11:6]:      jc1_delta = 3'd7;
      INVERT_PLUS2[11:6]:       jc1_delta = 3'd2;
      INVERT_MINUS2[11:6]:      jc1_delta = 3'd6;
      default:                  jc1_valid = 1'b0;
    endcase
  end

  always_comb begin
    jc2_valid = 1'b1;
    jc2_delta = 3'd0;
    case (inverted[5:0])
      6'b000000:                jc2_delta = 3'd0;
      INVERT_PLUS1[5:0]:        jc2_delta = 3'd1;
      INVERT_MINUS1[5:0]:       jc2_delta = 3'd7;
      INVERT_PLUS2[5:0]:        jc2_delta = 3'd2;
      INVERT_MINUS2[5:0]:       jc2_delta = 3'd6;
      default:                  jc2_valid = 1'b0;
    endcase
  end

  // A bad CRC-6 accepts a change that one octet shows alone or both show alike.
  always_comb begin
    take_received = 1'b0;
    take_delta    = 1'b0;
    delta         = 3'd0;
    if (cm_crc_good && ii == di) begin
      take_received = 1'b1;
    end else if (cm_crc_good) begin
      take_delta = full_valid;
      delta      = full_delta;
    end else if (jc1_valid && (!jc2_valid || jc1_delta == jc2_delta)) begin
      take_delta = 1'b1;
      delta      = jc1_delta;
    end else if (jc2_valid && !jc1_valid) begin
      take_delta = 1'b1;
      delta      = jc2_delta;
    end
  end

  // CONTEXT READ AND FLAGS
  logic [49:0]              context_word;
  logic                     crc6_failed;
  logic                     sigma_failed;
  logic                     load_received;
  logic                     apply_delta;
  logic [2:0]               change;

  always_ff @(posedge clk) begin
    if (rst) begin
      context_word  <= '0;
      crc6_failed   <= 1'b0;
      sigma_failed  <= 1'b0;
      load_received <= 1'b0;
      apply_delta   <= 1'b0;
      change        <= '0;
    end else if (state == FETCH) begin
      context_word  <= read_data[49:0];
      crc6_failed   <= !cm_crc_good;
      sigma_failed  <= !sigma_good;
      load_received <= take_received;
      apply_delta   <= take_delta && was_sync;
      change        <= delta;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ctx_ack <= 1'b0;
    end else begin
      ctx_ack <= ((state == FETCH) && (op == OP_READ)) || ((state == CHECK) && (op == OP_CLEAR));
    end
  end

  assign ctx_sigma       = context_word[17:0];
  assign ctx_crc6_errors = context_word[33:18];
  assign ctx_crc9_errors = context_word[49:34];

  // DECISION
  logic [CND_BITS-1:0]      old_sigma;
  logic [15:0]              old_crc6_errors;
  logic [15:0]              old_crc9_errors;
  logic [10:0]              candidate_cm;
  logic                     cm_ok;
  logic [CND_BITS-1:0]      sigma_step;
  logic [CND_BITS-1:0]      new_sigma;
  logic [6:0]               new_cnd;
  logic [15:0]              new_crc6_errors;
  logic [15:0]              new_crc9_errors;

  assign old_sigma       = context_word[17:0];
  assign old_crc6_errors = context_word[33:18];
  assign old_crc9_errors = context_word[49:34];

  // A step below zero wraps to a large value and fails the range check.
  assign candidate_cm = load_received ? {1'b0, received_cm} : {1'b0, expected_cm} + {{8{change[2]}}, change};
  assign cm_ok        = (load_received || apply_delta) && (candidate_cm <= 11'(CM_MAX));
  assign sigma_step   = received_sigma - old_sigma;

  always_comb begin
    new_sigma       = old_sigma;
    new_cnd         = '0;
    new_crc6_errors = old_crc6_errors;
    new_crc9_errors = old_crc9_errors;
    if (op == OP_CLEAR) begin
      new_crc6_errors = '0;
      new_crc9_errors = '0;
    end else begin
      if (crc6_failed && old_crc6_errors != '1) begin
        new_crc6_errors = old_crc6_errors + 16'd1;
      end
      if (sigma_failed && old_crc9_errors != '1) begin
        new_crc9_errors = old_crc9_errors + 16'd1;
      end
      if (!sigma_failed) begin
        new_sigma = received_sigma;
      end
      if (!sigma_failed && was_accepted && sigma_step < {11'd0, ts, 1'b0}) begin
        new_cnd = sigma_step[6:0];
      end
    end
  end

  assign result_word = {14'd0, new_crc9_errors, new_crc6_errors, new_sigma};

  logic [CM_BITS-1:0]       result_cm;
  logic                     result_sync;
  logic [6:0]               result_cnd;
  logic                     result_accepted;

  always_ff @(posedge clk) begin
    if (rst) begin
      result_cm       <= '0;
      result_sync     <= 1'b0;
      result_cnd      <= '0;
      result_accepted <= 1'b0;
    end else if (state == CHECK) begin
      result_cm       <= cm_ok ? candidate_cm[9:0] : expected_cm;
      result_sync     <= cm_ok;
      result_cnd      <= new_cnd;
      result_accepted <= !sigma_failed;
    end
  end

  // CHANNEL STATE
  // A disabled channel is held unsynchronized with no accepted sum, so enabling it starts afresh.
  for (genvar c = 0; c < N_CHAN; c++) begin : g_chan
    logic update;
    logic state_clk;

    assign update = (state == WRITE) && (op == OP_DECODE) && (op_chan == 6'(c));

    odtu_clock_gate u_state_gate (
      .clk         (clk),
      .enable      (rst || update),
      .test_enable (scan_en),
      .clk_gated   (state_clk)
    );

    logic [CM_BITS-1:0] cm;
    logic [6:0]         cnd;

    always_ff @(posedge state_clk) begin
      if (rst) begin
        cm  <= '0;
        cnd <= '0;
      end else begin
        cm  <= result_cm;
        cnd <= result_cnd;
      end
    end

    assign gmp_cm[c]  = cm;
    assign gmp_cnd[c] = cnd;

    always_ff @(posedge clk) begin
      if (rst || !cfg_chan_enable[c]) begin
        gmp_sync[c]       <= 1'b0;
        sigma_accepted[c] <= 1'b0;
      end else if (update) begin
        gmp_sync[c]       <= result_sync;
        sigma_accepted[c] <= result_accepted;
      end
    end
  end

endmodule
