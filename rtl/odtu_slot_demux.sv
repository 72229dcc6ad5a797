// Slot demultiplexer: slot to channel, GMP data or stuff per round, channel states and FIFO writes.
module odtu_slot_demux
  import odtu_pkg::*;
#(
  parameter int N_CHAN = 40
) (
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            scan_en,

  // STREAM STAGE
  input  logic                            st_payload,
  input  logic [4:0]                      st_slot_index,
  input  logic [ROUND_BITS-1:0]           st_round,
  input  logic                            st_mf_boundary,
  input  logic                            st_align_loss,
  input  logic [255:0]                    st_data,

  // CONFIGURATION
  input  logic [N_SLOT-1:0]               cfg_slot_used,
  input  logic [N_SLOT-1:0][5:0]          cfg_slot_chan,
  input  logic [N_CHAN-1:0]               cfg_chan_enable,
  input  logic [N_CHAN-1:0][5:0]          cfg_chan_ts,

  // GMP AND LOOP
  input  logic [N_CHAN-1:0][CM_BITS-1:0]  gmp_cm,
  input  logic [N_CHAN-1:0]               gmp_sync,
  input  logic                            period_valid,

  // MSI
  input  logic [N_SLOT-1:0]               msi_bad,
  input  logic [1:0]                      msi_event,
  input  logic [1:0][5:0]                 msi_event_slot,

  // READ SIDE
  input  logic                            grant0_valid,
  input  logic [5:0]                      grant0_chan,
  input  logic                            grant1_valid,
  input  logic [5:0]                      grant1_chan,
  input  logic [N_CHAN-1:0]               underflow,

  // CHANNELS
  output logic [N_CHAN-1:0][1:0]          chan_state,
  output logic [N_CHAN-1:0][8:0]          chan_fill,
  output logic [N_CHAN-1:0]               chan_start,
  output logic [N_CHAN-1:0][CM_BITS-1:0]  chan_cm_active,
  output logic [N_CHAN-1:0]               ev_overflow,
  output logic [N_CHAN-1:0]               ev_underflow,
  output logic [N_CHAN-1:0]               ev_msi,
  output logic [N_CHAN-1:0]               ev_sync_loss,

  // FIFO WRITES
  output logic [1:0]                      lane_write,         // late in the cycle
  output logic [4:0]                      write_slot_index,
  output logic [255:0]                    write_data,         // registered, one cycle after lane_write
  output logic [N_SLOT-1:0]               slot_flush
);

  localparam logic [1:0] STATE_DISABLED = 2'd0;
  localparam logic [1:0] STATE_WAITING  = 2'd1;
  localparam logic [1:0] STATE_FILLING  = 2'd2;
  localparam logic [1:0] STATE_RUNNING  = 2'd3;
  localparam int         LAST_ROUND     = ROUNDS - 1;

  // LANE WORDS
  logic [1:0][5:0]        lane_chan;
  logic [1:0]             lane_word;
  logic [1:0]             lane_bad;
  logic [1:0][N_CHAN-1:0] hit;
  logic                   round_end;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      logic [5:0] slot;
      slot = {st_slot_index, lane[0]};
      lane_chan[lane] = cfg_slot_chan[slot];
      lane_word[lane] = st_payload & cfg_slot_used[slot];
      lane_bad[lane] = msi_bad[slot];
      for (int c = 0; c < N_CHAN; c++) begin
        hit[lane][c] = lane_word[lane] & (lane_chan[lane] == 6'(c));
      end
    end
    round_end = st_payload & (st_slot_index == 5'(SLOTS_PER_LANE - 1));
  end

  // MSI EVENTS AND GRANTS BY CHANNEL
  logic [N_CHAN-1:0]      msi_hit;
  logic [N_CHAN-1:0][1:0] granted;

  always_comb begin
    logic [1:0][5:0] event_chan;
    for (int lane = 0; lane < 2; lane++) begin
      event_chan[lane] = cfg_slot_chan[msi_event_slot[lane]];
    end
    for (int c = 0; c < N_CHAN; c++) begin
      msi_hit[c] = (msi_event[0] & (event_chan[0] == 6'(c))) | (msi_event[1] & (event_chan[1] == 6'(c)));
      granted[c] = 2'(grant0_valid & (grant0_chan == 6'(c))) + 2'(grant1_valid & (grant1_chan == 6'(c)));
    end
  end

  // GMP STUFF FLAGS
  // Round r carries entity j = r + 1, data when (j x Cm) mod 952 < Cm. The flags of the next
  // round are built during this one, two channels a payload word, by adding Cm to a running
  // (j x Cm) mod 952; a data entity is one where the add wraps.
  logic [N_CHAN-1:0][CM_BITS-1:0] cm_phase;
  logic [N_CHAN-1:0]              data_next;          // next round is data
  logic [N_CHAN-1:0]              data_now;           // this round is data
  logic [N_CHAN-1:0]              sync_active;
  logic [N_CHAN-1:0][CM_BITS-1:0] cm_phase_new;
  logic [N_CHAN-1:0]              data_next_new;
  logic                           last_round;

  always_comb begin
    last_round = st_round == ROUND_BITS'(LAST_ROUND);
    cm_phase_new = cm_phase;
    data_next_new = data_next;
    for (int k = 0; k < 2; k++) begin
      logic [CM_BITS-1:0] phase_in;
      logic [CM_BITS-1:0] cm_in;
      logic [CM_BITS:0]   sum;
      logic               wrap;
      phase_in = '0;
      cm_in = '0;
      for (int pair = 0; pair < SLOTS_PER_LANE; pair++) begin
        if (2 * pair + k < N_CHAN) begin
          phase_in |= (st_slot_index == 5'(pair)) ? cm_phase[2*pair+k] : '0;
          cm_in |= (st_slot_index == 5'(pair)) ? (last_round ? gmp_cm[2*pair+k] : chan_cm_active[2*pair+k]) : '0;
        end
      end
      if (last_round) begin
        phase_in = '0;
      end
      sum = {1'b0, phase_in} + {1'b0, cm_in};
      wrap = sum >= 11'(ROUNDS);
      for (int pair = 0; pair < SLOTS_PER_LANE; pair++) begin
        if (2 * pair + k < N_CHAN) begin
          if (st_payload && st_slot_index == 5'(pair)) begin
            cm_phase_new[2*pair+k] = wrap ? CM_BITS'(sum - 11'(ROUNDS)) : sum[CM_BITS-1:0];
            data_next_new[2*pair+k] = wrap;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cm_phase  <= '0;
      data_next <= '0;
      data_now  <= '0;
    end else begin
      cm_phase  <= cm_phase_new;
      data_next <= data_next_new;
      if (round_end) begin
        data_now <= data_next_new;
      end
    end
  end

  // CM AND SYNC FOR THE NEXT MULTIFRAME
  // Latched at the end of round 951, one gate a channel.
  for (genvar c = 0; c < N_CHAN; c++) begin : g_cm
    logic               cm_clk;
    logic [CM_BITS-1:0] cm_held;
    logic               sync_held;

    odtu_clock_gate u_cm_gate (
      .clk         (clk),
      .enable      (rst | (round_end & last_round)),
      .test_enable (scan_en),
      .clk_gated   (cm_clk)
    );

    always_ff @(posedge cm_clk) begin
      if (rst) begin
        cm_held   <= '0;
        sync_held <= 1'b0;
      end else begin
        cm_held   <= gmp_cm[c];
        sync_held <= gmp_sync[c];
      end
    end

    assign chan_cm_active[c] = cm_held;
    assign sync_active[c] = sync_held;
  end

  // MSI STATE BY CHANNEL
  // Every round visits each slot once, so a channel's mismatch flag is rebuilt every round.
  logic [N_CHAN-1:0] bad_seen;
  logic [N_CHAN-1:0] chan_bad;
  logic [N_CHAN-1:0] bad_mark;

  always_comb begin
    for (int c = 0; c < N_CHAN; c++) begin
      bad_mark[c] = (hit[0][c] & lane_bad[0]) | (hit[1][c] & lane_bad[1]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bad_seen <= '0;
      chan_bad <= '0;
    end else if (round_end) begin
      bad_seen <= '0;
      chan_bad <= bad_seen | bad_mark;
    end else begin
      bad_seen <= bad_seen | bad_mark;
    end
  end

  // FILL LIMITS
  // Six and eleven words a slot, kept in registers because the tables are static while enabled.
  logic [N_CHAN-1:0][8:0] start_level;
  logic [N_CHAN-1:0][8:0] full_level;

  always_ff @(posedge clk) begin
    for (int c = 0; c < N_CHAN; c++) begin
      start_level[c] <= 9'(cfg_chan_ts[c]) * 9'd6;
      full_level[c]  <= 9'(cfg_chan_ts[c]) * 9'd11;
    end
  end

  // CHANNEL STATES
  logic [N_CHAN-1:0]      seen;                       // a word of this round has arrived
  logic [N_CHAN-1:0]      round_write;                // this round is written
  logic [N_CHAN-1:0]      flush;
  logic [N_CHAN-1:0][1:0] state_next;
  logic [N_CHAN-1:0][8:0] fill_next;
  logic [N_CHAN-1:0]      seen_next;
  logic [N_CHAN-1:0]      round_write_next;
  logic [N_CHAN-1:0]      start_now;
  logic [N_CHAN-1:0]      stop_now;
  logic [N_CHAN-1:0]      write_now;
  logic [N_CHAN-1:0]      overflow_now;
  logic [N_CHAN-1:0]      underflow_now;
  logic [N_CHAN-1:0]      msi_now;
  logic [N_CHAN-1:0]      sync_loss_now;
  logic [N_CHAN-1:0]      events_on;

  always_comb begin
    for (int c = 0; c < N_CHAN; c++) begin
      logic       enable;
      logic       active;
      logic       writing;
      logic       first_word;
      logic       fits;
      logic       decision;
      logic       squelch;
      logic [1:0] words;

      enable = cfg_chan_enable[c];
      active = (chan_state[c] == STATE_FILLING) | (chan_state[c] == STATE_RUNNING);
      // The sync latched for the multiframe may predate the channel's present configuration,
      // so a channel with no slots is kept from starting here as well.
      start_now[c] = st_mf_boundary & (chan_state[c] == STATE_WAITING) & enable & (cfg_chan_ts[c] != '0) & sync_active[c]
                     & !chan_bad[c] & period_valid;
      writing = active | start_now[c];

      // one decision a round, at the first word
      first_word = (hit[0][c] | hit[1][c]) & !seen[c];
      fits = chan_fill[c] <= full_level[c];
      decision = writing & data_now[c] & fits;
      round_write_next[c] = first_word ? decision : round_write[c];
      seen_next[c] = round_end ? 1'b0 : (seen[c] | hit[0][c] | hit[1][c]);

      // squelch
      overflow_now[c] = active & first_word & data_now[c] & !fits;
      underflow_now[c] = active & underflow[c];
      msi_now[c] = active & msi_hit[c];
      sync_loss_now[c] = active & st_mf_boundary & !sync_active[c];
      squelch = overflow_now[c] | underflow_now[c] | msi_now[c] | sync_loss_now[c] | (active & st_align_loss);
      stop_now[c] = active & (squelch | !enable);
      events_on[c] = enable & !st_align_loss;

      // writes and fill
      write_now[c] = writing & round_write_next[c] & !stop_now[c];
      words = 2'(hit[0][c] & write_now[c]) + 2'(hit[1][c] & write_now[c]);
      if (writing && !stop_now[c]) begin
        fill_next[c] = chan_fill[c] + 9'(words) - 9'(granted[c]);
      end else begin
        fill_next[c] = '0;
      end

      // state
      state_next[c] = chan_state[c];
      if (!enable) begin
        state_next[c] = STATE_DISABLED;
      end else if (chan_state[c] == STATE_DISABLED) begin
        state_next[c] = STATE_WAITING;
      end else if (start_now[c]) begin
        state_next[c] = STATE_FILLING;
      end else if (stop_now[c]) begin
        state_next[c] = STATE_WAITING;
      end else if (chan_state[c] == STATE_FILLING && chan_fill[c] >= start_level[c]) begin
        state_next[c] = STATE_RUNNING;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      chan_state   <= '0;
      chan_fill    <= '0;
      seen         <= '0;
      round_write  <= '0;
      flush        <= '0;
      chan_start   <= '0;
      ev_overflow  <= '0;
      ev_underflow <= '0;
      ev_msi       <= '0;
      ev_sync_loss <= '0;
    end else begin
      chan_state   <= state_next;
      chan_fill    <= fill_next;
      seen         <= seen_next;
      round_write  <= round_write_next;
      flush        <= stop_now;
      chan_start   <= start_now;
      ev_overflow  <= events_on & overflow_now;
      ev_underflow <= events_on & underflow_now & ~overflow_now;
      ev_msi       <= events_on & msi_now & ~overflow_now & ~underflow_now;
      ev_sync_loss <= events_on & sync_loss_now & ~overflow_now & ~underflow_now & ~msi_now;
    end
  end

  // FIFO WRITES
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      lane_write[lane] = |(hit[lane] & write_now);
    end
    write_slot_index = st_slot_index;
  end

  // Payload needs no reset: the macro write enable qualifies it.
  always_ff @(posedge clk) begin
    write_data <= st_data;
  end

  // SLOT FLUSH
  // A channel that stops clears the pointers of its slots a cycle later.
  logic [N_SLOT-1:0] slot_flush_next;

  always_comb begin
    for (int s = 0; s < N_SLOT; s++) begin
      slot_flush_next[s] = 1'b0;
      for (int c = 0; c < N_CHAN; c++) begin
        slot_flush_next[s] |= flush[c] & (cfg_slot_chan[s] == 6'(c));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_flush <= '0;
    end else begin
      slot_flush <= slot_flush_next;
    end
  end

endmodule
