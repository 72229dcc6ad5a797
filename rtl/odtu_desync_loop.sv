// Desynchronizer loop that sets every channel's rate word once a multiframe.
module odtu_desync_loop
  import odtu_pkg::*;
#(
  parameter int N_CHAN = 40
) (
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              scan_en,

  // ALIGNMENT
  input  logic                              mf_start,
  input  logic                              aligned,
  input  logic                              align_loss,

  // CHANNELS
  input  logic [N_CHAN-1:0]                 chan_start,
  input  logic [N_CHAN-1:0][1:0]            chan_state,
  input  logic [N_CHAN-1:0][8:0]            chan_fill,
  input  logic [N_CHAN-1:0][CM_BITS-1:0]    chan_cm_active,
  input  logic [N_CHAN-1:0][5:0]            cfg_chan_ts,
  input  logic [N_CHAN-1:0][6:0]            gmp_cnd,
  input  logic [3:0]                        loop_kp,
  input  logic [3:0]                        loop_ki,

  // RATES
  output logic [N_CHAN-1:0][RATE_BITS-1:0]  rate,
  output logic                              period_valid,
  output logic [15:0]                       period            // saturated for the status register
);

  localparam int COUNT_BITS    = 24;
  localparam int DIVISOR_MIN   = 1 << 14;
  localparam int QUOTIENT_BITS = 27;
  localparam int INTEG_LIMIT   = 1 << 22;

  // PERIOD
  // A multiframe start measures T only when the start before it was seen aligned and alignment
  // held since, which period_valid marks. The slot demux reads that flag one cycle before
  // mf_start, so channels may start at the very start that measures.
  logic [COUNT_BITS-1:0]  count;
  logic [N_CHAN-1:0]      starting;

  always_ff @(posedge clk) begin
    if (rst) begin
      count        <= '0;
      period       <= '0;
      period_valid <= 1'b0;
      starting     <= '0;
    end else begin
      if (mf_start) begin
        count    <= COUNT_BITS'(1);
        starting <= chan_start;
        if (period_valid) begin
          period <= (count > COUNT_BITS'(16'hFFFF)) ? 16'hFFFF : count[15:0];
        end
      end else if (count != '1) begin
        count <= count + COUNT_BITS'(1);
      end

      if (align_loss || !aligned) begin
        period_valid <= 1'b0;
      end else if (mf_start) begin
        period_valid <= 1'b1;
      end
    end
  end

  // DIVIDER
  // Restoring division of 2^40 by the period, one quotient bit a cycle. A period below
  // 2^14 cycles cannot come from an aligned stream and is raised to it, so the quotient
  // fits 27 bits.
  typedef enum logic [1:0] {
    WAIT,
    DIVIDE,
    PASS
  } phase_t;

  phase_t                     phase;
  logic [4:0]                 step;
  logic [COUNT_BITS-1:0]      divisor;
  logic [COUNT_BITS-1:0]      remainder;
  logic [COUNT_BITS:0]        trial;
  logic [QUOTIENT_BITS-1:0]   quotient;
  logic [5:0]                 index;
  logic                       issue;

  assign issue = (phase == PASS);
  assign trial = {remainder, 1'b0} - {1'b0, divisor};

  always_ff @(posedge clk) begin
    if (rst) begin
      phase     <= WAIT;
      step      <= '0;
      divisor   <= '0;
      remainder <= '0;
      quotient  <= '0;
      index     <= '0;
    end else begin
      case (phase)
        WAIT: begin
          if (mf_start) begin
            phase     <= DIVIDE;
            step      <= 5'(QUOTIENT_BITS - 1);
            divisor   <= (count < COUNT_BITS'(DIVISOR_MIN)) ? COUNT_BITS'(DIVISOR_MIN) : count;
            remainder <= COUNT_BITS'(1 << 13);
          end
        end

        DIVIDE: begin
          quotient <= {quotient[QUOTIENT_BITS-2:0], !trial[COUNT_BITS]};
          if (!trial[COUNT_BITS]) begin
            remainder <= trial[COUNT_BITS-1:0];
          end else begin
            remainder <= {remainder[COUNT_BITS-2:0], 1'b0};
          end
          step <= step - 5'd1;
          if (step == '0) begin
            phase <= PASS;
            index <= '0;
          end
        end

        default: begin
          index <= index + 6'd1;
          if (index == 6'(N_CHAN - 1)) begin
            phase <= WAIT;
          end
        end
      endcase
    end
  end

  // CHANNEL PIPELINE
  // Stage 1 selects the channel and reads its integrator, stage 2 forms W2 and the fill
  // error, stage 3 multiplies and integrates, stage 4 sums the products, stage 5 limits
  // the rate and stage 6 writes it.
  typedef enum logic [1:0] {
    MODE_OFF,
    MODE_START,
    MODE_RUN
  } mode_t;

  logic                       s1_valid;
  logic [5:0]                 s1_chan;
  mode_t                      s1_mode;
  logic [CM_BITS-1:0]         s1_cm;
  logic [5:0]                 s1_ts;
  logic [6:0]                 s1_cnd;
  logic [8:0]                 s1_fill;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s1_chan  <= '0;
      s1_mode  <= MODE_OFF;
      s1_cm    <= '0;
      s1_ts    <= '0;
      s1_cnd   <= '0;
      s1_fill  <= '0;
    end else begin
      s1_valid <= issue;
      s1_chan  <= index;
      if (starting[index]) begin
        s1_mode <= MODE_START;
      end else if (chan_state[index][1]) begin
        s1_mode <= MODE_RUN;
      end else begin
        s1_mode <= MODE_OFF;
      end
      s1_cm   <= chan_cm_active[index];
      s1_ts   <= cfg_chan_ts[index];
      s1_cnd  <= gmp_cnd[index];
      s1_fill <= chan_fill[index];
    end
  end

  // Integrators, 24-bit two's complement on bits 23:0.
  logic [63:0]                integ_read;
  logic                       integ_write_enable;
  logic [5:0]                 integ_write_addr;
  logic [23:0]                integ_write_data;

  odtu_tpram_64x64 u_ctx (
    .clk          (clk),
    .write_enable (integ_write_enable),
    .write_addr   (integ_write_addr),
    .write_data   ({40'd0, integ_write_data}),
    .read_enable  (issue),
    .read_addr    (index),
    .read_data    (integ_read)
  );

  logic                       s2_valid;
  logic [5:0]                 s2_chan;
  mode_t                      s2_mode;
  logic [16:0]                s2_w2;
  logic signed [9:0]          s2_error;
  logic signed [23:0]         s2_integ;

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
      s2_chan  <= '0;
      s2_mode  <= MODE_OFF;
      s2_w2    <= '0;
      s2_error <= '0;
      s2_integ <= '0;
    end else begin
      s2_valid <= s1_valid;
      s2_chan  <= s1_chan;
      s2_mode  <= s1_mode;
      s2_w2    <= 17'({s1_cm, 1'b0} * s1_ts) + 17'(s1_cnd);
      s2_error <= 10'(s1_fill) - 10'(s1_ts * 4'd6);
      s2_integ <= integ_read[23:0];
    end
  end

  // MULTIPLY AND INTEGRATE
  logic signed [40:0]         integ_sum;
  logic signed [23:0]         integ_next;

  assign integ_sum = 41'(s2_integ) + (41'(s2_error) <<< loop_ki);

  always_comb begin
    if (s2_mode != MODE_RUN) begin
      integ_next = '0;
    end else if (integ_sum > 41'(INTEG_LIMIT)) begin
      integ_next = 24'(INTEG_LIMIT);
    end else if (integ_sum < -41'(INTEG_LIMIT)) begin
      integ_next = -24'(INTEG_LIMIT);
    end else begin
      integ_next = 24'(integ_sum);
    end
  end

  logic                       s3_valid;
  logic [5:0]                 s3_chan;
  mode_t                      s3_mode;
  logic [30:0]                product_low;
  logic [16:0]                s3_product_low;         // bits 30:14 of the low product
  logic [29:0]                s3_product_high;
  logic signed [9:0]          s3_error;
  logic signed [23:0]         s3_integ;

  assign product_low = s2_w2 * quotient[13:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid        <= 1'b0;
      s3_chan         <= '0;
      s3_mode         <= MODE_OFF;
      s3_product_low  <= '0;
      s3_product_high <= '0;
      s3_error        <= '0;
      s3_integ        <= '0;
    end else begin
      s3_valid        <= s2_valid;
      s3_chan         <= s2_chan;
      s3_mode         <= s2_mode;
      s3_product_low  <= product_low[30:14];
      s3_product_high <= s2_w2 * quotient[26:14];
      s3_error        <= s2_error;
      s3_integ        <= integ_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      integ_write_enable <= 1'b0;
      integ_write_addr   <= '0;
      integ_write_data   <= '0;
    end else begin
      integ_write_enable <= s2_valid;
      integ_write_addr   <= s2_chan;
      integ_write_data   <= integ_next;
    end
  end

  // PRODUCT SUM AND PROPORTIONAL TERM
  logic [29:0]                product_upper;
  logic signed [40:0]         correction;

  assign product_upper = {13'd0, s3_product_low} + s3_product_high;
  assign correction    = 41'(s3_integ) + (41'(s3_error) <<< loop_kp);

  logic                       s4_valid;
  logic [5:0]                 s4_chan;
  mode_t                      s4_mode;
  logic [QUOTIENT_BITS-1:0]   s4_feed;
  logic signed [27:0]         s4_correction;

  always_ff @(posedge clk) begin
    if (rst) begin
      s4_valid      <= 1'b0;
      s4_chan       <= '0;
      s4_mode       <= MODE_OFF;
      s4_feed       <= '0;
      s4_correction <= '0;
    end else begin
      s4_valid      <= s3_valid;
      s4_chan       <= s3_chan;
      s4_mode       <= s3_mode;
      s4_feed       <= product_upper[29:3];
      s4_correction <= (s3_mode == MODE_RUN) ? 28'(correction) : '0;
    end
  end

  // LIMIT
  logic signed [29:0]         rate_sum;
  logic [RATE_BITS-1:0]       rate_limited;

  assign rate_sum = 30'(s4_feed) + 30'(s4_correction);

  always_comb begin
    if (s4_mode == MODE_OFF || rate_sum < 0) begin
      rate_limited = '0;
    end else if (rate_sum > 30'((1 << RATE_BITS) - 1)) begin
      rate_limited = '1;
    end else begin
      rate_limited = RATE_BITS'(rate_sum);
    end
  end

  logic                       s5_valid;
  logic [5:0]                 s5_chan;
  logic [RATE_BITS-1:0]       s5_rate;

  always_ff @(posedge clk) begin
    if (rst) begin
      s5_valid <= 1'b0;
      s5_chan  <= '0;
      s5_rate  <= '0;
    end else begin
      s5_valid <= s4_valid;
      s5_chan  <= s4_chan;
      s5_rate  <= rate_limited;
    end
  end

  // RATE WORDS
  for (genvar c = 0; c < N_CHAN; c++) begin : g_rate
    logic load;
    logic low_clk;
    logic high_clk;

    assign load = rst || (s5_valid && s5_chan == 6'(c));

    odtu_clock_gate u_low_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .clk_gated   (low_clk)
    );

    odtu_clock_gate u_high_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .clk_gated   (high_clk)
    );

    logic [12:0] low;
    logic [11:0] high;

    always_ff @(posedge low_clk) begin
      if (rst) begin
        low <= '0;
      end else begin
        low <= s5_rate[12:0];
      end
    end

    always_ff @(posedge high_clk) begin
      if (rst) begin
        high <= '0;
      end else begin
        high <= s5_rate[24:13];
      end
    end

    assign rate[c] = {high, low};
  end

endmodule
