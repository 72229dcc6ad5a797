`timescale 1ns/1ps

module odtu_slice_tb;
  import odtu_model::*;

  // PORTS
  logic         core_clk;
  logic         core_rst_n;
  logic         rx_valid;
  logic         rx_sof;
  logic         rx_somf;
  logic [255:0] rx_data;
  logic [1:0]   tx_valid;
  logic [11:0]  tx_chan;
  logic [255:0] tx_data;
  logic         ring_clk;
  logic         ring_rst_n;
  logic         ring_in_valid;
  logic [7:0]   ring_in;
  logic         ring_out_valid;
  logic [7:0]   ring_out;
  logic         scan_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  odtu_slice dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .rx_valid       (rx_valid),
    .rx_sof         (rx_sof),
    .rx_somf        (rx_somf),
    .rx_data        (rx_data),
    .tx_valid       (tx_valid),
    .tx_chan        (tx_chan),
    .tx_data        (tx_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in        (ring_in),
    .ring_out_valid (ring_out_valid),
    .ring_out       (ring_out),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  localparam int     MAX_CHAN     = 64;
  localparam int     NEVER        = 1 << 30;
  localparam longint LATE         = 64'd1 << 60;
  localparam int     VALID_FULL   = 0;
  localparam int     VALID_BURST  = 1;
  localparam int     VALID_SPREAD = 2;         // mf_gaps idle cycles spread over each multiframe
  localparam real    RING_PERIOD  = 4.0;
  localparam int     RESET_EDGES  = 3;         // registers take a reset at this rising edge after the pin falls
  localparam int     BURSTS [6]   = '{30, 44, 37, 26, 48, 37};
  localparam int     GAPS [6]     = '{9, 13, 11, 8, 14, 11};
  localparam int     LINEUP_EDGES = 10;        // ring_clk rising edges from a request's first byte to its hand-over
  localparam real    LINEUP_LEAD  = 2.5;       // core periods at least from a lined-up release to the hand-over
  localparam int     FIRST_ACCESS = 7;         // earliest core access, in cycles after core_rst_n rises

  // RUN CONTROL AND REPORTING
  string  test_name;
  real    period_ns;
  longint cycle;
  int     n_chan;
  int     fail_count;
  longint first_fail_cycle;
  int     stop_fail_count;
  string  group_order[$];
  int     group_checks[string];
  int     group_fails[string];
  bit     bench_started;
  int     watchdog_us = 400;           // a longer test raises it

  function automatic void check(bit ok, string group, string msg);
    if (!group_checks.exists(group)) begin
      group_order.push_back(group);
      group_checks[group] = 0;
      group_fails[group]  = 0;
    end
    group_checks[group]++;
    if (!ok) begin
      if (stop_fail_count == 0 && group != "period")
        first_fail_cycle = cycle;
      if (group != "period")
        stop_fail_count++;
      group_fails[group]++;
      fail_count++;
      if (group_fails[group] <= 12)
        $display("MISMATCH %s cycle %0d (%0t): %s", group, cycle, $time, msg);
    end
  endfunction

  // CLOCKS
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    core_clk = 1'b0;
    forever begin
      #(period_ns / 2.0) core_clk = 1'b1;
      #(period_ns / 2.0) core_clk = 1'b0;
    end
  end

  // Odd offset so the ring edges sweep across the core edges.
  initial begin
    ring_clk = 1'b0;
    #1.37;
    forever #2.0 ring_clk = ~ring_clk;
  end

  realtime core_edge;                          // last rising edge of core_clk

  initial cycle = 0;
  always @(posedge core_clk) begin
    cycle     <= cycle + 1;
    core_edge = $realtime;
  end

  // STREAM SOURCE STATE
  bit          gen_on;
  int          gen_frame;
  int          gen_row;
  int          gen_word;
  int          gen_mf;
  int          gen_frames_sent;
  int          mfas_mode;              // 0 counting, 1 OMFI + 2 and 20 more in odd multiframes, 2 counting then shifted, 3 pairs
  int          msi_pairs [10];         // mode 3: frames 2k and 2k + 1 carry the MSI of slot pair msi_pairs[k]
  int          mfas_mf;
  int          mfas_frame;
  int          mfas_shift;             // added to OMFI + 2 in mode 2, multiframe phase in mode 1
  logic [7:0]  gen_mfas;
  jc_t         frame_jc [2];
  int          valid_mode;
  bit          gap_junk;
  int          forced_gap;
  bit          pause_at [MAX_MF][MF_FRAMES];   // a pause of pause_cycles before the frame's first word
  int          pause_cycles;
  int          pattern_index;
  int          pattern_left;
  bit          pattern_in_gap;
  longint      valid_cycles;
  int          mf_gaps [MAX_MF];
  longint      spread_sum;
  int          spread_owed;

  int          src_chan [N_SLOT];
  int          src_pos [N_SLOT];
  int          msi_override [N_SLOT];
  odtu_chan    chans [MAX_CHAN];
  bit          jc_forced [N_SLOT][MAX_MF];
  jc_t         jc_force [N_SLOT][MAX_MF];
  longint      gen_words [MAX_CHAN];
  longint      gen_base [MAX_CHAN][MAX_MF];

  // Injected errors
  int          inj_omfi_mf;
  int          inj_omfi_frame;
  int          inj_omfi_lane;
  int          inj_somf_mf;
  int          inj_somf_frame;
  int          inj_sof_mf;
  int          inj_sof_frame;
  int          inj_sof_kind;           // 1 extra rx_sof in row 2, 2 rx_sof missing
  int          regain_mf;

  // SLICE STATE EXPECTED BY THE MODEL
  int          cfg_slot_chan [N_SLOT];
  bit          cfg_slot_used [N_SLOT];
  logic [15:0] cfg_slot_msi [N_SLOT];
  int          cfg_slot_next [N_SLOT];
  logic [15:0] rx_msi [N_SLOT];
  int          psi_prev_mfas [2];      // MFAS of the lane's last PSI byte, -1 when none counts
  logic [7:0]  psi_prev_byte [2];
  bit          psi_frame_clean;        // the frame began after the core reset had ended
  longint      core_release_cycle;
  bit          msi_mismatch [N_SLOT];
  bit          msi_alarm [N_SLOT];
  bit          bench_aligned;
  bit          acquire_pending;
  bit          aligned_prev_start;
  bit          period_valid;
  int          align_losses;
  longint      mf_cycle [MAX_MF];
  longint      last_period;
  longint      period_before;          // T before the last change, which a read on its way may still return
  longint      period_changed;
  longint      start_rate [MAX_CHAN];
  int          start_rate_mf [MAX_CHAN];
  logic [31:0] loop_cfg;

  // Loop updates awaiting their read of CHAN_RATE
  bit          rate_due [MAX_CHAN];
  longint      rate_from [MAX_CHAN];
  longint      rate_feed [MAX_CHAN];
  int          rate_kp [MAX_CHAN];
  int          rate_ki [MAX_CHAN];
  longint      lag_lo [MAX_CHAN];
  longint      lag_hi [MAX_CHAN];
  longint      lag_until;
  int          loop_checks;
  int          loop_errors_seen;
  longint      loop_integ_max;

  // OUTPUT CHECKER STATE
  bit          chk_strict [MAX_CHAN];
  bit          chk_tolerant [MAX_CHAN];
  bit          chk_fixed [MAX_CHAN];
  int          chk_lo [MAX_CHAN];
  int          chk_hi [MAX_CHAN];
  longint      chk_deadline [MAX_CHAN];
  bit          chk_have_last [MAX_CHAN];
  int          chk_mf [MAX_CHAN];
  int          chk_round [MAX_CHAN];
  int          chk_pos [MAX_CHAN];
  int          chk_restart_mf [MAX_CHAN];
  int          chk_restarts [MAX_CHAN];
  longint      chk_out [MAX_CHAN];
  longint      chk_total [MAX_CHAN];
  longint      chk_last_cycle [MAX_CHAN];
  longint      chk_min_gap [MAX_CHAN];
  longint      words_out;
  bit          pair_seen [4][MAX_CHAN];  // word 1 of a channel behind word 0 from a bank
  int          pair_same [MAX_CHAN];     // both words of one channel in one cycle
  int          pair_high [MAX_CHAN];     // the same, with a slot from 32 up
  int          core_reset_settle;
  longint      reset_cycle;

  // Reset pulses
  realtime     ring_break_until;       // a frame on ring_out may break off until then
  longint      ring_taken;             // requests answered by the core since ring_rst_n last fell
  longint      core_quiet_from;        // tx_valid stays low in these cycles
  longint      core_quiet_to;

  // Core accesses counted by the probes, when a probe file is bound
  longint      access_seen;
  longint      access_cycle;

  // FIFO fill seen over the ring
  bit          fill_sampling;
  int          fill_min [MAX_CHAN];
  int          fill_max [MAX_CHAN];

  // Workload window
  bit          window_on;
  bit          window_clean;
  longint      window_cycles;
  longint      window_valid;

  // Tributary port chan + 1 in the first byte and 64 + chan in the second
  function automatic logic [15:0] msi_of(int chan);
    return msi_word(1'b0, 1'b1, ((chan + 1) << 7) | (64 + chan));
  endfunction

  // JC CODEWORDS OF THE SECOND GENERATOR
  // Each case is a reference codeword, a test codeword and the register values that follow
  localparam int LAYOUT_CASES = 32;

  task automatic read_layout(output logic [47:0] layout [3 * LAYOUT_CASES]);
    for (int i = 0; i < 3 * LAYOUT_CASES; i++)
      layout[i] = 'x;
    $readmemh("tests/cases/jc_layout.memh", layout);
    foreach (layout[i])
      check(!$isunknown(layout[i]), "model_selftest", $sformatf("layout word %0d not loaded", i));
  endtask

  // MODEL SELF-TEST
  task automatic model_selftest();
    int          selftest_cms [10] = '{0, 1, 100, 454, 475, 476, 477, 500, 951, 952};
    logic [79:0] vectors [16];
    logic [47:0] layout [3 * LAYOUT_CASES];
    gmp_sink     sink;
    jc_t         jc;
    string       group;
    group = "model_selftest";
    for (int i = 0; i < 16; i++)
      vectors[i] = 'x;
    $readmemh("tests/cases/jc_vectors.memh", vectors);
    foreach (vectors[i]) begin
      check(!$isunknown(vectors[i]), group, $sformatf("vector %0d not loaded", i));
      jc = jc_pack(vectors[i][77:68], vectors[i][67:66], vectors[i][65:48]);
      check(jc == vectors[i][47:0], group, $sformatf("vector %0d: %h against %h", i, jc, vectors[i][47:0]));
    end

    // The second generator starts with the same 16 codewords
    read_layout(layout);
    foreach (vectors[i])
      check(layout[3 * i + 1] === vectors[i][47:0], group,
            $sformatf("codeword %0d: %h from the layout generator, %h in the vectors", i, layout[3 * i + 1], vectors[i][47:0]));

    // x^6 and x^9 reduced by hand
    check(crc6(12'h001) == 6'b00_1101, group, "crc6 of a single x^0");
    check(crc9(18'h00001) == 9'b0_0000_1101, group, "crc9 of a single x^0");

    // G.709 Table D.3 rows typed from the table
    check(change_mask(CHANGE_INC1) == 10'b1010101010 && change_flags(CHANGE_INC1) == 2'b10, group, "row +1");
    check(change_mask(CHANGE_DEC1) == 10'b1001011001 && change_flags(CHANGE_DEC1) == 2'b01, group, "row -1");
    check(change_mask(CHANGE_INC2) == 10'b0101100101 && change_flags(CHANGE_INC2) == 2'b10, group, "row +2");
    check(change_mask(CHANGE_DEC2) == 10'b0110010110 && change_flags(CHANGE_DEC2) == 2'b01, group, "row -2");

    // Exactly Cm data entities in each multiframe, entity numbered from 1
    foreach (selftest_cms[i])
      check(data_rounds(selftest_cms[i]) == selftest_cms[i], group, $sformatf("data rounds for Cm %0d", selftest_cms[i]));
    check(!is_data_round(0, 951) && is_data_round(1, 951), group, "Cm 951 stuffs round 0 only");
    check(!is_data_round(0, 476) && is_data_round(1, 476), group, "Cm 476 alternates from round 1");
    check(is_data_round(0, 952) && is_data_round(951, 952), group, "Cm 952 is all data");

    // Sink decisions
    sink = new();
    void'(sink.decode_cm(jc_encode(500, CHANGE_INC1, 501, 0)));
    check(!sink.synced, group, "an increment does not synchronize");
    void'(sink.decode_cm(jc_encode(500, CHANGE_NONE, 500, 0)));
    check(sink.synced && sink.cm == 500, group, "sync on II = DI");
    void'(sink.decode_cm(jc_corrupt(jc_encode(500, CHANGE_INC1, 501, 0), JC_CRC6_BIT, 500)));
    check(sink.synced && sink.cm == 501 && sink.crc6_errors == 1, group, "+1 with a CRC-6 error");
    void'(sink.decode_cm(jc_corrupt(jc_encode(501, CHANGE_INC1, 502, 0), JC_JC1_BIT, 501)));
    check(sink.synced && sink.cm == 502, group, "+1 from JC2 alone");
    void'(sink.decode_cm(jc_corrupt(jc_encode(502, CHANGE_DEC2, 500, 0), JC_JC2_BIT, 502)));
    check(sink.synced && sink.cm == 500, group, "-2 from JC1 alone");
    void'(sink.decode_cm(jc_encode(500, CHANGE_INC2, 502, 0)));
    void'(sink.decode_cm(jc_encode(502, CHANGE_DEC1, 501, 0)));
    check(sink.synced && sink.cm == 501, group, "+2 then -1");
    check(sink.decode_cm(jc_corrupt(jc_encode(501, CHANGE_NONE, 501, 0), JC_BOTH_BITS, 501)) && !sink.synced,
          group, "both octets bad loses sync");
    void'(sink.decode_cm(jc_encode(0, CHANGE_NEW, 951, 0)));
    check(sink.decode_cm(jc_encode(951, CHANGE_INC2, 953, 0)) && !sink.synced, group, "953 is not applied");
    void'(sink.decode_cm(jc_encode(0, CHANGE_NEW, 700, 0)));
    check(sink.decode_cm(jc_corrupt(jc_encode(700, CHANGE_NONE, 700, 0), JC_BAD_CHANGE, 700)), group,
          "unknown inversion pattern loses sync");
    sink.restart();
    sink.decode_sigma(jc_encode(0, CHANGE_NONE, 0, 18'd100), 3);
    sink.decode_sigma(jc_encode(0, CHANGE_NONE, 0, 18'd105), 3);
    check(sink.cnd == 5 && sink.sigma == 105, group, "CnD below 2 ts");
    sink.decode_sigma(jc_encode(0, CHANGE_NONE, 0, 18'd111), 3);
    check(sink.cnd == 0 && sink.sigma == 111, group, "CnD of 2 ts is 0");
    sink.decode_sigma(jc_corrupt(jc_encode(0, CHANGE_NONE, 0, 18'd112), JC_CRC9_BIT, 0), 3);
    check(sink.cnd == 0 && sink.sigma == 111 && sink.crc9_errors == 1, group, "CRC-9 error keeps sigma");
    sink.decode_sigma(jc_encode(0, CHANGE_NONE, 0, 18'd113), 3);
    check(sink.cnd == 0 && sink.sigma == 113, group, "no CnD after a failed multiframe");
    sink.decode_sigma(jc_corrupt(jc_encode(0, CHANGE_NONE, 0, 18'd114), JC_PARITY_BIT, 0), 3);
    check(sink.sigma == 113 && sink.crc9_errors == 2, group, "OP error keeps sigma");
    sink.decode_sigma(jc_encode(0, CHANGE_NONE, 0, 18'd115, 3'b111), 3);
    sink.decode_sigma(jc_encode(0, CHANGE_NONE, 0, 18'd116, 3'b100), 3);
    check(sink.sigma == 116 && sink.cnd == 1 && sink.crc9_errors == 2, group, "RES set with OP odd");
    sink.decode_sigma(jc_encode(0, CHANGE_NONE, 0, 18'd117, 3'b000), 3);
    sink.decode_sigma(jc_encode(0, CHANGE_NONE, 0, 18'd118, 3'b011), 3);
    check(sink.sigma == 116 && sink.crc9_errors == 4, group, "even count in bit 1 of JC4 to JC6");
    jc = jc_encode(0, CHANGE_NONE, 0, 18'h3FFFF);
    check(jc.jc4[7] == 1'b0 && jc.jc5[7] == 1'b0 && jc.jc6[7] == 1'b1, group, "RES 0 and OP 1 by default");

    check(feed_forward(952, 1, 0, 19120) == 64'd835_350, group, "feed-forward rate");
  endtask

  // STREAM SOURCE
  function automatic bit next_valid();
    if (gen_row == 0 && gen_word == 0 && pause_at[gen_mf % MAX_MF][gen_frame]) begin
      pause_at[gen_mf % MAX_MF][gen_frame] = 1'b0;
      forced_gap = pause_cycles;
    end
    if (forced_gap > 0) begin
      forced_gap--;
      return 1'b0;
    end
    if (valid_mode == VALID_FULL)
      return 1'b1;
    if (valid_mode == VALID_SPREAD) begin
      if (spread_owed > 0) begin
        spread_owed--;
        return 1'b0;
      end
      spread_sum += mf_gaps[gen_mf % MAX_MF];
      if (spread_sum >= MF_VALID) begin
        spread_sum -= MF_VALID;
        spread_owed++;
      end
      return 1'b1;
    end
    if (pattern_left == 0) begin
      if (pattern_in_gap) begin
        pattern_in_gap = 1'b0;
        pattern_index  = (pattern_index + 1) % 6;
        pattern_left   = BURSTS[pattern_index];
      end else begin
        pattern_in_gap = 1'b1;
        pattern_left   = GAPS[pattern_index];
      end
    end
    pattern_left--;
    return !pattern_in_gap;
  endfunction

  function automatic logic [15:0] msi_sent(int slot);
    if (msi_override[slot] >= 0)
      return 16'(msi_override[slot]);
    if (src_chan[slot] >= 0)
      return msi_of(src_chan[slot]);
    return 16'h8000;
  endfunction

  // PSI[MFAS]: PSI[2B] and PSI[2B + 1] carry the MSI of tributary slot B
  function automatic logic [7:0] psi_byte(int lane);
    logic [15:0] msi;
    if (gen_mfas >= 2 && gen_mfas <= 41) begin
      msi = msi_sent(2 * (int'(gen_mfas) / 2 - 1) + lane);
      return gen_mfas[0] ? msi[7:0] : msi[15:8];
    end
    if (gen_mfas == 0)
      return 8'h22;
    return gen_mfas ^ 16'hA5A5;
  endfunction

  // Multiframes of one parity carry the MSIs of slots 0 to 19 in mode 1, the others those of
  // slots 20 to 39 (with mfas_shift 0)
  function automatic int msi_parity(int slot);
    return slot / 2 >= 10;
  endfunction

  function automatic void set_msi_pairs(int pairs [10]);
    mfas_mode = 3;
    msi_pairs = pairs;
  endfunction

  // A slot that carries no channel's JC sends a pattern and its complement in turn, so that
  // two reads one multiframe apart see every bit at 0 and at 1.
  function automatic jc_t sent_jc(int slot, int mf);
    int          chan;
    logic [63:0] pattern;
    chan = src_chan[slot];
    if (jc_forced[slot][mf % MAX_MF])
      return jc_force[slot][mf % MAX_MF];
    if (chan >= 0 && chans[chan].last_slot() == slot)
      return chans[chan].source_jc(mf);
    pattern = mix64(64'(slot) + 64'h3C3C_0000);
    return mf % 2 == 0 ? pattern[47:0] : ~pattern[47:0];
  endfunction

  function automatic void frame_begin();
    int slot;
    psi_frame_clean = core_rst_n && cycle > core_release_cycle + 4;
    if (mfas_mode == 1)
      gen_mfas = 8'(gen_frame + 2 + 20 * ((gen_mf + mfas_shift) % 2));
    else if (mfas_mode == 3)
      gen_mfas = 8'(2 * msi_pairs[gen_frame / 2] + 2 + gen_frame % 2);
    else if (mfas_mode == 2 && (gen_mf > mfas_mf || (gen_mf == mfas_mf && gen_frame >= mfas_frame)))
      gen_mfas = 8'(gen_frame + 2 + mfas_shift);
    else
      gen_mfas = 8'(gen_frames_sent + 2);
    for (int lane = 0; lane < 2; lane++) begin
      slot = 2 * gen_frame + lane;
      frame_jc[lane] = sent_jc(slot, gen_mf);
    end
  endfunction

  function automatic logic [127:0] overhead_word(int lane);
    logic [7:0]   col [16];
    logic [63:0]  junk;
    logic [127:0] word;
    junk = mix64({32'(gen_frames_sent), 8'(gen_row), 8'(lane), 16'hC0DE});
    for (int i = 0; i < 16; i++)
      col[i] = junk[8 * (i % 8) +: 8] ^ 8'(i);
    case (gen_row)
      0: begin
        col[0]  = 8'hF6;
        col[1]  = 8'hF6;
        col[2]  = 8'hF6;
        col[3]  = 8'h28;
        col[4]  = 8'h28;
        col[5]  = 8'h28;
        col[6]  = gen_mfas;
        col[14] = frame_jc[lane].jc4;
        col[15] = frame_jc[lane].jc1;
      end
      1: begin
        col[14] = frame_jc[lane].jc5;
        col[15] = frame_jc[lane].jc2;
      end
      2: begin
        col[14] = frame_jc[lane].jc6;
        col[15] = frame_jc[lane].jc3;
      end
      default: begin
        col[14] = psi_byte(lane);
        col[15] = 8'(gen_frame);
        if (gen_mf == inj_omfi_mf && gen_frame == inj_omfi_frame && lane == inj_omfi_lane)
          col[15] = 8'(gen_frame) ^ 16'h0505;
      end
    endcase
    for (int i = 0; i < 16; i++)
      word[127 - 8 * i -: 8] = col[i];
    return word;
  endfunction

  // Free of side effects and safe at any position, because one simulator evaluates it on
  // overhead words too.
  function automatic logic [127:0] payload_at(int lane, output int data_chan);
    int k;
    int round;
    int slot;
    int chan;
    data_chan = -1;
    if (gen_word == 0)
      return '0;
    k     = gen_frame * FRAME_WORDS + gen_row * PAYLOAD_WORDS + gen_word - 1;
    round = k / 20;
    slot  = 2 * (k % 20) + lane;
    chan  = src_chan[slot];
    if (chan < 0 || chans[chan] == null)
      return payload_word(MARK_UNUSED, slot, gen_mf, round, 0);
    if (is_data_round(round, chans[chan].cm_src[gen_mf % MAX_MF])) begin
      data_chan = chan;
      return data_word(chan, gen_mf, round, src_pos[slot]);
    end
    return payload_word(MARK_STUFF, chan, gen_mf, round, src_pos[slot]);
  endfunction

  // EXPECTED SLICE BEHAVIOUR
  function automatic void chk_restart(int chan, longint deadline);
    if (chk_tolerant[chan])
      return;
    chk_strict[chan]   = 1'b0;
    chk_deadline[chan] = deadline;
    chk_lo[chan]       = NEVER;
    chk_hi[chan]       = -1;
  endfunction

  function automatic void squelch(int chan);
    chans[chan].state = STATE_WAITING;
    chk_restart(chan, cycle + 40);
  endfunction

  function automatic void align_error();
    if (!bench_aligned)
      return;
    bench_aligned      = 1'b0;
    aligned_prev_start = 1'b0;
    period_valid       = 1'b0;
    align_losses++;
    for (int c = 0; c < MAX_CHAN; c++)
      if (chans[c] != null && chans[c].state == STATE_ACTIVE)
        squelch(c);
  endfunction

  function automatic bit chan_msi_bad(int chan);
    foreach (chans[chan].slots[i])
      if (msi_mismatch[chans[chan].slots[i]])
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void mf_boundary(int mf);
    odtu_chan ch;
    if (regain_mf == mf)
      bench_aligned = 1'b1;
    mf_cycle[mf % MAX_MF] = cycle;
    if (bench_aligned && aligned_prev_start) begin
      period_valid   = 1'b1;
      period_before  = last_period;
      period_changed = cycle;
      last_period    = cycle - mf_cycle[(mf + MAX_MF - 1) % MAX_MF];
    end
    aligned_prev_start = bench_aligned;

    for (int c = 0; c < MAX_CHAN; c++) begin
      bit was_active;
      gen_base[c][mf % MAX_MF] = gen_words[c];
      ch = chans[c];
      if (ch == null || !ch.enabled)
        continue;
      was_active = ch.state == STATE_ACTIVE;
      if (ch.state == STATE_ACTIVE && !ch.sink.synced) begin
        ch.expect_gmp_loss++;
        squelch(c);
      end
      if (ch.state == STATE_WAITING && bench_aligned && period_valid && ch.sink.synced && !chan_msi_bad(c)) begin
        ch.state    = STATE_ACTIVE;
        ch.start_mf = mf;
        start_rate[c]    = feed_forward(ch.sink.cm, ch.ts, ch.sink.cnd, last_period);
        start_rate_mf[c] = mf;
        if (!chk_strict[c] && !chk_tolerant[c] && !chk_fixed[c]) begin
          chk_lo[c] = mf;
          chk_hi[c] = mf;
        end
      end
      if (ch.state == STATE_ACTIVE) begin
        ch.cm_use = ch.sink.cm;
        check(ch.cm_use == ch.cm_src[mf % MAX_MF], "model",
              $sformatf("channel %0d would run multiframe %0d on Cm %0d, source maps %0d",
                        c, mf, ch.cm_use, ch.cm_src[mf % MAX_MF]));
      end
      loop_boundary(c, was_active, mf);
    end
  endfunction

  // A channel that goes on is due a rate read with its fill error. A rate that was due and
  // never read leaves the integrator unknown until the channel starts again.
  function automatic void loop_boundary(int c, bit was_active, int mf);
    odtu_chan ch;
    ch = chans[c];
    if (rate_due[c])
      ch.integ_known = 1'b0;
    rate_due[c] = 1'b0;
    if (ch.state == STATE_ACTIVE && ch.start_mf == mf) begin
      ch.integ       = 0;
      ch.integ_known = 1'b1;
    end else if (ch.state == STATE_ACTIVE && was_active) begin
      if (ch.integ_known) begin
        rate_due[c]  = 1'b1;
        rate_from[c] = cycle;
        rate_feed[c] = feed_forward(ch.cm_use, ch.ts, ch.sink.cnd, last_period);
        rate_kp[c]   = int'(loop_cfg[3:0]);
        rate_ki[c]   = int'(loop_cfg[11:8]);
        lag_lo[c]    = LATE;
        lag_hi[c]    = -1;
        lag_until    = cycle + 120;
      end
    end else begin
      ch.integ       = 0;
      ch.integ_known = 1'b1;
    end
  endfunction

  // Words written since the channel's start and not yet seen at tx
  function automatic longint words_held(int c);
    odtu_chan ch;
    longint   written;
    ch = chans[c];
    written = gen_words[c] - gen_base[c][ch.start_mf % MAX_MF];
    return written - (chk_restart_mf[c] == ch.start_mf ? chk_out[c] : 0);
  endfunction

  function automatic void sample_lags();
    longint held;
    if (cycle > lag_until)
      return;
    for (int c = 0; c < MAX_CHAN; c++) begin
      if (!rate_due[c] || cycle > rate_from[c] + 120)
        continue;
      held = words_held(c);
      if (held < lag_lo[c])
        lag_lo[c] = held;
      if (held > lag_hi[c])
        lag_hi[c] = held;
    end
  endfunction

  function automatic void jc_arrived();
    int slot;
    int chan;
    for (int lane = 0; lane < 2; lane++) begin
      slot = 2 * gen_frame + lane;
      if (!cfg_slot_used[slot])
        continue;
      chan = cfg_slot_chan[slot];
      if (chans[chan] != null && chans[chan].enabled && chans[chan].last_slot() == slot)
        void'(chans[chan].receive_jc(frame_jc[lane]));
    end
  endfunction

  // The MSI of a slot arrives with PSI[2B + 1] when PSI[2B] came in the lane's frame before
  function automatic void psi_arrived();
    int          slot;
    int          chan;
    int          prev;
    logic [15:0] msi;
    logic [7:0]  psi;
    for (int lane = 0; lane < 2; lane++) begin
      psi = psi_byte(lane);
      if (!psi_frame_clean || !core_rst_n) begin
        psi_prev_mfas[lane] = -1;
        continue;
      end
      msi  = {psi_prev_byte[lane], psi};
      prev = psi_prev_mfas[lane];
      psi_prev_mfas[lane] = int'(gen_mfas);
      psi_prev_byte[lane] = psi;
      if (gen_mfas < 3 || gen_mfas > 41 || !gen_mfas[0] || prev != int'(gen_mfas) - 1)
        continue;
      slot = 2 * (int'(gen_mfas) / 2 - 1) + lane;
      rx_msi[slot] = msi;
      if (!cfg_slot_used[slot]) begin
        msi_mismatch[slot] = 1'b0;
        continue;
      end
      if (msi != cfg_slot_msi[slot]) begin
        msi_mismatch[slot] = 1'b1;
        msi_alarm[slot]    = 1'b1;
        chan = cfg_slot_chan[slot];
        if (chans[chan] != null && chans[chan].enabled && chans[chan].state == STATE_ACTIVE) begin
          chans[chan].expect_msi++;
          squelch(chan);
        end
      end else begin
        msi_mismatch[slot] = 1'b0;
      end
    end
  endfunction

  task automatic drive_stream();
    logic [127:0] lane_word [2];
    int           data_chan;
    bit           sof;
    bit           somf;
    if (!gen_on || !next_valid()) begin
      rx_valid = 1'b0;
      if (gen_on && gap_junk) begin
        rx_data = {mix64(64'(cycle)), mix64(~64'(cycle)), mix64(64'(cycle) + 7), mix64(64'(cycle) ^ 55)};
        rx_sof  = cycle[2] & cycle[4];
        rx_somf = cycle[3] & cycle[4];
      end else begin
        rx_data = '0;
        rx_sof  = 1'b0;
        rx_somf = 1'b0;
      end
      return;
    end

    valid_cycles++;
    if (window_on)
      window_valid++;
    if (gen_word == 0 && gen_row == 0)
      frame_begin();
    if (gen_frame == 0 && gen_row == 0 && gen_word == 1)
      mf_boundary(gen_mf);
    for (int lane = 0; lane < 2; lane++) begin
      if (gen_word == 0) begin
        lane_word[lane] = overhead_word(lane);
      end else begin
        lane_word[lane] = payload_at(lane, data_chan);
        if (data_chan >= 0)
          gen_words[data_chan]++;
      end
    end
    sof  = gen_row == 0 && gen_word == 0;
    somf = sof && gen_frame == 0;

    if (gen_mf == inj_omfi_mf && gen_frame == inj_omfi_frame && gen_row == 3 && gen_word == 0)
      align_error();
    if (gen_mf == inj_somf_mf && gen_frame == inj_somf_frame && sof) begin
      somf = 1'b1;
      align_error();
    end
    if (gen_mf == inj_sof_mf && gen_frame == inj_sof_frame) begin
      if (inj_sof_kind == 1 && gen_row == 1 && gen_word == 17) begin
        sof = 1'b1;
        align_error();
      end
      if (inj_sof_kind == 2 && sof) begin
        sof = 1'b0;
        align_error();
      end
    end

    rx_valid = 1'b1;
    rx_sof   = sof;
    rx_somf  = somf;
    rx_data  = {lane_word[1], lane_word[0]};
    if (somf && acquire_pending) begin
      bench_aligned   = 1'b1;
      acquire_pending = 1'b0;
    end
    if (gen_word == 0 && gen_row == 2)
      jc_arrived();
    if (gen_word == 0 && gen_row == 3)
      psi_arrived();

    gen_word++;
    if (gen_word == ROW_WORDS) begin
      gen_word = 0;
      gen_row++;
      if (gen_row == ROWS) begin
        gen_row = 0;
        gen_frame++;
        gen_frames_sent++;
        if (gen_frame == MF_FRAMES) begin
          gen_frame = 0;
          gen_mf++;
        end
      end
    end
  endtask

  // Restart the stream at frame 0 of a new multiframe
  function automatic void stream_restart();
    if (gen_frame != 0 || gen_row != 0 || gen_word != 0)
      gen_mf++;
    gen_frame = 0;
    gen_row   = 0;
    gen_word  = 0;
  endfunction

  // OUTPUT CHECKER
  function automatic void check_word(int lane, int chan, logic [127:0] word);
    word_id_t id;
    int       nmf;
    int       nround;
    int       npos;
    bit       is_next;
    bit       is_restart;
    odtu_chan ch;
    words_out++;
    id = word_decode(word);
    if (!id.ok) begin
      check(0, "tx_data", $sformatf("word %0d on channel %0d is no data word: %h", lane, chan, word));
      window_clean = 1'b0;
      return;
    end
    check(id.chan == chan, "tx_chan", id.chan == chan ? "" : $sformatf("word %0d tagged %0d carries channel %0d", lane, chan, id.chan));
    ch = chans[id.chan];
    if (ch == null || id.chan >= n_chan) begin
      check(0, "tx_chan", $sformatf("word for unknown channel %0d", id.chan));
      return;
    end
    chan = id.chan;

    is_next = 1'b0;
    if (chk_have_last[chan]) begin
      ch.next_word(chk_mf[chan], chk_round[chan], chk_pos[chan], nmf, nround, npos);
      is_next = id.mf == nmf && id.round == nround && id.pos == npos;
    end
    is_restart = id.pos == 0 && id.round == ch.first_round(id.mf) && id.mf >= chk_lo[chan] && id.mf <= chk_hi[chan]
                 && (!chk_have_last[chan] || id.mf > chk_mf[chan]);

    if (chk_strict[chan] && !is_next && !(chk_tolerant[chan] && is_restart)) begin
      check(0, "order", $sformatf("channel %0d: got mf %0d round %0d pos %0d after mf %0d round %0d pos %0d",
                                  chan, id.mf, id.round, id.pos, chk_mf[chan], chk_round[chan], chk_pos[chan]));
      window_clean = 1'b0;
    end else if (!chk_strict[chan] && !(is_next && cycle <= chk_deadline[chan]) && !is_restart) begin
      check(0, "restart", $sformatf("channel %0d: got mf %0d round %0d pos %0d, restart allowed in mf %0d to %0d",
                                    chan, id.mf, id.round, id.pos, chk_lo[chan], chk_hi[chan]));
      window_clean = 1'b0;
    end else begin
      check(1, "order", "");
    end

    if (is_restart && !is_next) begin
      chk_strict[chan]     = 1'b1;
      chk_restart_mf[chan] = id.mf;
      chk_out[chan]        = 0;
      chk_restarts[chan]++;
      if (chk_tolerant[chan]) begin
        ch.state    = STATE_ACTIVE;
        ch.start_mf = id.mf;
      end
    end

    if (chk_have_last[chan] && cycle - chk_last_cycle[chan] < chk_min_gap[chan])
      chk_min_gap[chan] = cycle - chk_last_cycle[chan];
    chk_last_cycle[chan] = cycle;
    chk_have_last[chan]  = 1'b1;
    chk_mf[chan]         = id.mf;
    chk_round[chan]      = id.round;
    chk_pos[chan]        = id.pos;
    chk_out[chan]++;
    chk_total[chan]++;
  endfunction

  // Two words in one cycle come from two banks
  function automatic void note_pair();
    int chan0;
    int chan1;
    int pos;
    int pos1;
    chan0 = int'(tx_chan[5:0]);
    chan1 = int'(tx_chan[11:6]);
    pos   = int'(tx_data[77:72]);
    pos1  = int'(tx_data[128 + 77 : 128 + 72]);
    if (chans[chan0] == null || chans[chan1] == null || pos >= chans[chan0].ts || pos1 >= chans[chan1].ts)
      return;
    check(chans[chan0].slots[pos] % 4 != chans[chan1].slots[pos1] % 4, "pairs",
          $sformatf("words of slots %0d and %0d from one bank", chans[chan0].slots[pos], chans[chan1].slots[pos1]));
    if (chan0 == chan1) begin
      pair_same[chan0]++;
      if (chans[chan0].slots[pos] >= 32 || chans[chan0].slots[pos1] >= 32)
        pair_high[chan0]++;
      return;
    end
    pair_seen[chans[chan0].slots[pos] % 4][chan1] = 1'b1;
  endfunction

  function automatic void check_outputs();
    logic [127:0] word;
    logic [5:0]   chan;
    check(!tx_valid[1] || tx_valid[0], "tx_valid", "word 1 valid without word 0");
    if (tx_valid === 2'b11)
      note_pair();
    for (int lane = 0; lane < 2; lane++) begin
      word = tx_data[128 * lane +: 128];
      chan = tx_chan[6 * lane +: 6];
      if (tx_valid[lane] !== 1'b1) begin
        if (tx_valid[lane] !== 1'b0 || word !== '0 || chan !== '0)
          check(0, "idle_zero", $sformatf("word %0d not valid but carries %h on channel %0d", lane, word, chan));
      end else begin
        check_word(lane, int'(chan), word);
      end
    end
    if (!core_rst_n || core_reset_settle > 0)
      check(tx_valid === 2'b00, "core_reset", "tx_valid during core reset");
    if (cycle >= core_quiet_from && cycle <= core_quiet_to)
      check(tx_valid === 2'b00, "reset_timing", $sformatf("tx_valid %b in cycle %0d after a core reset pin fell in cycle %0d",
                                                      tx_valid, cycle, core_quiet_from - RESET_EDGES));
  endfunction

  // A failing run ends soon after its first mismatch, so that mutants that fail cost little.
  // Misses of T alone let the run go on to its end: releases 1.0 and 1.1 load T at every
  // multiframe start, and their misses must not hide the rest of the run's checks.
  always @(negedge core_clk)
    if (stop_fail_count > 0 && cycle > first_fail_cycle + 2000)
      finish_run();

  always @(negedge core_clk) begin
    if (bench_started) begin
      check_outputs();
      drive_stream();
      sample_lags();
      if (window_on)
        window_cycles++;
      if (core_reset_settle > 0)
        core_reset_settle--;
    end
  end

  // RING
  logic [55:0] ring_rx_q[$];
  bit          ring_busy;
  int          ring_byte_count;
  logic [55:0] ring_shift;
  int          ring_responses;
  bit          ring_reset_seen;
  realtime     ring_first_time;
  realtime     ring_rx_time[$];        // when each received frame's first byte was seen
  realtime     ring_sent_time;         // when the last byte of the last single frame sent was driven
  bit          ring_sent_answered;     // that frame was a request for this slice
  int          ring_answer_min;
  int          ring_answer_max;
  int          ring_pass_max;

  // Rising ring_clk edges from the one that samples the last byte of a frame to the one that
  // sends the first byte that the node sends for it. Bytes are driven and seen on falling edges.
  int          ring_answer_limit = 16;
  int          ring_pass_limit   = 3;

  initial begin
    void'($value$plusargs("ring_answer_limit=%d", ring_answer_limit));
    void'($value$plusargs("ring_pass_limit=%d", ring_pass_limit));
  end

  always @(negedge ring_clk) begin
    if (bench_started) begin
      if (ring_out_valid !== 1'b1) begin
        check(ring_out_valid === 1'b0 && ring_out === 8'h00, "ring_idle_zero", "ring_out not zero while not valid");
        if (ring_rst_n && !ring_reset_seen && $realtime > ring_break_until)
          check(ring_byte_count == 0, "ring_frame", $sformatf("ring_out frame broke off after %0d bytes", ring_byte_count));
        ring_byte_count = 0;
        ring_reset_seen = 1'b0;
      end else begin
        ring_shift = {ring_shift[47:0], ring_out};
        ring_byte_count++;
        if (ring_byte_count == 1)
          ring_first_time = $realtime;
        if (ring_byte_count == 7) begin
          ring_rx_q.push_back(ring_shift);
          ring_rx_time.push_back(ring_first_time);
          ring_byte_count = 0;
        end
      end
      if (!ring_rst_n) begin
        check(ring_out_valid === 1'b0, "ring_reset", "ring_out_valid during ring reset");
        ring_reset_seen = 1'b1;
      end
    end
  end

  always @(negedge ring_rst_n)
    ring_taken = 0;

  always @(posedge core_rst_n)
    core_release_cycle = cycle;

  always @(negedge core_clk)
    if (probe_accesses != access_seen) begin
      access_seen  = probe_accesses;
      access_cycle = cycle;
    end

  task automatic ring_send(logic [111:0] frame, int bytes = 7);
    for (int i = 0; i < bytes; i++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in       = frame[8 * (bytes - i) - 1 -: 8];
    end
    ring_sent_time     = bytes == 7 ? $realtime : -1.0;
    ring_sent_answered = frame[55] == 1'b0 && frame[51:48] == 4'd0;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in       = 8'h00;
  endtask

  task automatic ring_send_pair(logic [55:0] first, logic [55:0] second);
    ring_send({first, second}, 14);
  endtask

  // Waits for one frame on ring_out; returns 0 on time-out
  task automatic ring_receive(output logic [55:0] frame, input int limit);
    int     waited;
    realtime first;
    int      latency;
    waited = 0;
    while (ring_rx_q.size() == 0 && waited < limit) begin
      @(negedge ring_clk);
      waited++;
    end
    if (ring_rx_q.size() == 0) begin
      frame = '0;
      return;
    end
    frame = ring_rx_q.pop_front();
    first = ring_rx_time.pop_front();
    if (ring_sent_time >= 0.0) begin
      latency = int'((first - ring_sent_time) / RING_PERIOD) - 1;
      if (ring_sent_answered) begin
        check(latency <= ring_answer_limit, "ring_latency",
              $sformatf("response %h began %0d ring cycles after the request's last byte", frame, latency));
        ring_answer_min = ring_answer_min < 0 ? latency : (latency < ring_answer_min ? latency : ring_answer_min);
        ring_answer_max = latency > ring_answer_max ? latency : ring_answer_max;
      end else begin
        check(latency <= ring_pass_limit, "ring_latency",
              $sformatf("frame %h passed on %0d ring cycles after its last byte", frame, latency));
        ring_pass_max = latency > ring_pass_max ? latency : ring_pass_max;
      end
      ring_sent_time = -1.0;
    end
  endtask

  task automatic ring_access(input bit write, input logic [11:0] addr, input logic [31:0] data,
                             output int status, output logic [31:0] rdata);
    logic [55:0] frame;
    ring_frame_t response;
    while (ring_busy)
      @(negedge ring_clk);
    ring_busy = 1'b1;
    ring_send(ring_request(write, 0, addr, data));
    ring_receive(frame, 400);
    ring_busy = 1'b0;
    response = ring_decode(frame);
    if (frame == '0) begin
      check(0, "ring_access", $sformatf("no response to %s of 0x%03h", write ? "write" : "read", addr));
      status = -1;
      rdata  = '0;
      return;
    end
    ring_responses++;
    if (response.status != RING_NOT_READY)
      ring_taken++;
    check(response.response && response.write == write && response.hop == 0 && response.addr == addr
          && response.byte1_high == 0 && response.status != 3, "ring_access",
          $sformatf("bad response %h to %s of 0x%03h", frame, write ? "write" : "read", addr));
    if (write && response.status == RING_DONE)
      check(response.data == data, "ring_access", $sformatf("write response data %h, wrote %h", response.data, data));
    if (response.status == RING_NOT_READY)
      check(response.data == 0, "ring_access", $sformatf("not-ready response to %s of 0x%03h carries data %h",
                                                         write ? "write" : "read", addr, response.data));
    status = response.status;
    rdata  = response.data;
  endtask

  // Repeats while not ready; returns the final status
  task automatic reg_access(input bit write, input logic [11:0] addr, input logic [31:0] data,
                            output int status, output logic [31:0] rdata, output int tries);
    tries = 0;
    do begin
      ring_access(write, addr, data, status, rdata);
      tries++;
      if (status == RING_NOT_READY)
        repeat (4) @(negedge ring_clk);
    end while (status == RING_NOT_READY && tries < 200);
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
    int          status;
    int          tries;
    logic [31:0] rdata;
    reg_access(1'b1, addr, data, status, rdata, tries);
    check(status == RING_DONE, "ring_access", $sformatf("write of 0x%03h ended with status %0d", addr, status));
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    int status;
    int tries;
    reg_access(1'b0, addr, '0, status, data, tries);
    check(status == RING_DONE, "ring_access", $sformatf("read of 0x%03h ended with status %0d", addr, status));
  endtask

  task automatic expect_reg(logic [11:0] addr, logic [31:0] expected, logic [31:0] mask, string group, string what);
    logic [31:0] data;
    reg_read(addr, data);
    check((data & mask) == (expected & mask), group,
          $sformatf("%s (0x%03h): read %h, expected %h under mask %h", what, addr, data, expected, mask));
  endtask

  // WAITING
  task automatic wait_cycles(int n);
    repeat (n) @(negedge core_clk);
  endtask

  // Waits until the stream has reached frame `frame` of multiframe `mf`
  task automatic wait_frame(int mf, int frame);
    while (gen_mf < mf || (gen_mf == mf && gen_frame < frame))
      @(negedge core_clk);
  endtask

  // CONFIGURATION
  // A slot that another channel still owns is an error of the test, and stays with its owner
  task automatic add_channel(int chan, int slots[$], int cm, int sigma_step);
    int slot;
    check(chan < n_chan, "bench", $sformatf("channel %0d added, the slice has %0d", chan, n_chan));
    chans[chan] = new(chan, cm, sigma_step);
    chans[chan].set_slots(slots);
    foreach (chans[chan].slots[i]) begin
      slot = chans[chan].slots[i];
      if (src_chan[slot] >= 0 && src_chan[slot] != chan) begin
        check(0, "bench", $sformatf("channel %0d given slot %0d, which channel %0d owns", chan, slot, src_chan[slot]));
        continue;
      end
      src_chan[slot] = chan;
      src_pos[slot]  = i;
    end
  endtask

  // Slots of a disabled channel handed back, so that another channel can take them
  function automatic void release_slots(int chan);
    foreach (chans[chan].slots[i])
      if (src_chan[chans[chan].slots[i]] == chan)
        src_chan[chans[chan].slots[i]] = -1;
  endfunction

  task automatic write_slots(int chan);
    odtu_chan ch;
    int       slot;
    int       next;
    ch = chans[chan];
    for (int i = 0; i < ch.ts; i++) begin
      slot = ch.slots[i];
      next = ch.slots[(i + 1) % ch.ts];
      reg_write(REG_SLOT_CFG + 12'(slot), slot_cfg_word(1'b1, msi_of(chan), next, chan));
      cfg_slot_chan[slot] = chan;
      cfg_slot_used[slot] = 1'b1;
      cfg_slot_msi[slot]  = msi_of(chan);
      cfg_slot_next[slot] = next;
    end
  endtask

  function automatic logic [31:0] chan_cfg_word(int chan, bit enable);
    odtu_chan ch;
    ch = chans[chan];
    return {enable, 9'b0, 6'(ch.ts), 2'b00, 6'(ch.last_slot()), 2'b00, 6'(ch.first_slot())};
  endfunction

  task automatic enable_channel(int chan);
    reg_write(REG_CHAN_CFG + 12'(chan), chan_cfg_word(chan, 1'b1));
    chans[chan].enable();
    chk_restart(chan, 0);
  endtask

  task automatic disable_channel(int chan);
    reg_write(REG_CHAN_CFG + 12'(chan), chan_cfg_word(chan, 1'b0));
    chans[chan].disable_chan();
    chk_restart(chan, cycle + 40);
  endtask

  task automatic setup_channel(int chan);
    write_slots(chan);
    enable_channel(chan);
  endtask

  task automatic write_slot_cfg(int slot, bit used, int chan, int next, logic [15:0] msi);
    reg_write(REG_SLOT_CFG + 12'(slot), slot_cfg_word(used, msi, next, chan));
    cfg_slot_used[slot] = used;
    cfg_slot_chan[slot] = chan;
    cfg_slot_msi[slot]  = msi;
    cfg_slot_next[slot] = next;
  endtask

  // STATUS CHECKS
  task automatic check_chan_status(int chan, int state, string group);
    logic [31:0] data;
    reg_read(REG_CHAN_STATUS + 12'(chan), data);
    check(int'(data[1:0]) == state, group, $sformatf("channel %0d state %0d, expected %0d", chan, data[1:0], state));
    if (state == 3)
      check(data[2] && int'(data[24:16]) <= 12 * chans[chan].ts, group,
            $sformatf("channel %0d running with sync %0d fill %0d", chan, data[2], data[24:16]));
    if (state == 0)
      check(data[24:16] == 0, group, $sformatf("disabled channel %0d holds %0d words", chan, data[24:16]));
  endtask

  task automatic check_chan_cm(int chan, string group);
    logic [31:0] data;
    odtu_chan    ch;
    ch = chans[chan];
    reg_read(REG_CHAN_CM + 12'(chan), data);
    if (ch.sink.synced)
      check(int'(data[9:0]) == ch.sink.cm, group,
            $sformatf("channel %0d expected Cm %0d, model %0d", chan, data[9:0], ch.sink.cm));
    if (ch.state == STATE_ACTIVE)
      check(int'(data[25:16]) == ch.cm_use, group,
            $sformatf("channel %0d Cm in use %0d, model %0d", chan, data[25:16], ch.cm_use));
  endtask

  task automatic check_chan_cnd(int chan, string group);
    logic [31:0] data;
    odtu_chan    ch;
    ch = chans[chan];
    reg_read(REG_CHAN_CND + 12'(chan), data);
    if (ch.sink.sigma_seen)
      check(data[17:0] == ch.sink.sigma && int'(data[30:24]) == ch.sink.cnd, group,
            $sformatf("channel %0d sigma %0d CnD %0d, model %0d and %0d", chan, data[17:0], data[30:24],
                      ch.sink.sigma, ch.sink.cnd));
  endtask

  task automatic check_start_rate(int chan, string group);
    logic [31:0] data;
    reg_read(REG_CHAN_RATE + 12'(chan), data);
    check(start_rate_mf[chan] == gen_mf && longint'(data[24:0]) == start_rate[chan], group,
          $sformatf("channel %0d rate %0d in mf %0d, model %0d from mf %0d (T %0d)", chan, data[24:0], gen_mf,
                    start_rate[chan], start_rate_mf[chan], last_period));
  endtask

  // Each rate due is read once the loop has written it. The fill that the loop read lies
  // between the words held at tx less those under way, and the words held, over its update
  // window, and the rate must match the model for exactly one fill error in that range.
  task automatic check_loop_rates(string group);
    logic [31:0] data;
    odtu_chan    ch;
    longint      rate;
    longint      integ_next;
    longint      integ_found;
    longint      error_found;
    int          fits;
    for (int c = 0; c < MAX_CHAN; c++) begin
      if (!rate_due[c])
        continue;
      ch = chans[c];
      while (cycle < rate_from[c] + 150)
        @(negedge core_clk);
      reg_read(REG_CHAN_RATE + 12'(c), data);
      if (!rate_due[c] || ch.state != STATE_ACTIVE)
        continue;
      rate_due[c] = 1'b0;
      fits = 0;
      for (longint fill = lag_lo[c] - 24; fill <= lag_hi[c] + 1; fill++) begin
        if (fill < 0)
          continue;
        rate = loop_rate(rate_feed[c], ch.integ, fill - 6 * ch.ts, rate_kp[c], rate_ki[c], integ_next);
        if (rate == longint'(data[24:0])) begin
          if (fits == 0 || integ_next != integ_found) begin
            fits++;
            integ_found = integ_next;
            error_found = fill - 6 * ch.ts;
          end
        end
      end
      check(fits > 0 && data[31:25] == 0, group,
            $sformatf("channel %0d rate %0d, model %0d + I %0d with KP %0d KI %0d for a fill of %0d to %0d", c,
                      data, rate_feed[c], ch.integ, rate_kp[c], rate_ki[c], lag_lo[c] - 24, lag_hi[c] + 1));
      loop_checks++;
      if (fits == 1) begin
        ch.integ = integ_found;
        if (error_found != 0)
          loop_errors_seen++;
        if ((ch.integ < 0 ? -ch.integ : ch.integ) > loop_integ_max)
          loop_integ_max = ch.integ < 0 ? -ch.integ : ch.integ;
      end else begin
        ch.integ_known = 1'b0;
      end
    end
  endtask

  task automatic check_events(int chan, string group);
    logic [31:0] data;
    odtu_chan    ch;
    ch = chans[chan];
    reg_read(REG_CHAN_EVENTS + 12'(chan), data);
    check(data == ch.events_word(), group,
          $sformatf("channel %0d events %h, expected gmp %0d msi %0d under %0d over %0d", chan, data,
                    ch.expect_gmp_loss, ch.expect_msi, ch.expect_underflow, ch.expect_overflow));
  endtask

  task automatic check_gmp_errors(int chan, string group);
    logic [31:0] data;
    odtu_chan    ch;
    ch = chans[chan];
    reg_read(REG_CHAN_GMP_ERR + 12'(chan), data);
    check(int'(data[15:0]) == ch.sink.crc6_errors && int'(data[31:16]) == ch.sink.crc9_errors, group,
          $sformatf("channel %0d GMP errors %h, model CRC-6 %0d CRC-9 %0d", chan, data, ch.sink.crc6_errors,
                    ch.sink.crc9_errors));
  endtask

  function automatic longint period_field(longint period);
    return period > 65535 ? 65535 : period;
  endfunction

  // A new T may land while the read is on its way, so the one before it is accepted then.
  function automatic void check_period(logic [15:0] period, longint sent, string group);
    bit racing;
    racing = period_changed >= sent;
    check(longint'(period) == period_field(last_period)
          || (racing && longint'(period) == period_field(period_before)), "period",
          $sformatf("%s: T read %0d, expected %0d%s", group, period, period_field(last_period),
                    racing ? $sformatf(" or %0d", period_field(period_before)) : ""));
  endfunction

  task automatic check_global(string group);
    logic [31:0] data;
    longint      sent;
    sent = cycle;
    reg_read(REG_GLOBAL_STATUS, data);
    check(data[0] == bench_aligned, group, $sformatf("aligned %0d, expected %0d", data[0], bench_aligned));
    check(data[15:1] == {11'd0, model_summary()}, group,
          $sformatf("status summary %b in bits 15:1 %h, model %b", data[4:1], data[15:1], model_summary()));
    check_period(data[31:16], sent, group);
  endtask

  // Call outside the frame that carries the slot's JC
  task automatic check_slot_jc(int slot, string group);
    logic [31:0] data_a;
    logic [31:0] data_b;
    jc_t         jc;
    jc = sent_jc(slot, gen_frame > slot / 2 ? gen_mf : gen_mf - 1);
    reg_read(REG_SLOT_JC_A + 12'(slot), data_a);
    reg_read(REG_SLOT_JC_B + 12'(slot), data_b);
    check(data_a[23:0] == {jc.jc1, jc.jc2, jc.jc3} && data_b[23:0] == {jc.jc4, jc.jc5, jc.jc6}, group,
          $sformatf("slot %0d JC %h %h, sent %h", slot, data_a, data_b, jc));
  endtask

  // Words produced by a running channel and not yet seen at tx
  function automatic void check_lag(int chan, string group);
    longint generated;
    longint lag;
    odtu_chan ch;
    ch = chans[chan];
    if (!chk_strict[chan] || ch.state != STATE_ACTIVE)
      return;
    generated = gen_words[chan] - gen_base[chan][chk_restart_mf[chan] % MAX_MF];
    lag       = generated - chk_out[chan];
    check(lag >= 0 && lag <= 12 * ch.ts + 24, group,
          $sformatf("channel %0d: %0d words generated since mf %0d, %0d sent", chan, generated, chk_restart_mf[chan],
                    chk_out[chan]));
  endfunction

  task automatic check_running(int chan, int start_mf, string group);
    check(chk_strict[chan] && chk_restarts[chan] > 0 && chk_restart_mf[chan] == start_mf, group,
          $sformatf("channel %0d: last start in mf %0d after %0d starts, expected mf %0d", chan, chk_restart_mf[chan],
                    chk_restarts[chan], start_mf));
    check_lag(chan, group);
  endtask

  // Keeps a read away from the JC of a frame and from the decode that follows it
  task automatic wait_clear_of(int frame);
    while (gen_frame == frame || gen_frame == (frame + 1) % MF_FRAMES
           || (gen_frame == (frame + MF_FRAMES - 1) % MF_FRAMES && gen_row >= ROWS - 2))
      @(negedge core_clk);
  endtask

  // Channels and slots in the order of their JC frames from two frames ahead of the stream on,
  // so that a sweep of reads waits for no JC but where it catches up with the stream
  function automatic int frames_ahead(int frame);
    return (frame - gen_frame - 2 + 2 * MF_FRAMES) % MF_FRAMES;
  endfunction

  function automatic void sort_chans_ahead(ref int nums[$]);
    nums.sort() with (frames_ahead(chans[item].last_slot() / 2));
  endfunction

  function automatic void slots_ahead(ref int slots[$], input bit used_only);
    slots.delete();
    for (int s = 0; s < N_SLOT; s++)
      if (cfg_slot_used[s] || !used_only)
        slots.push_back(s);
    slots.sort() with (frames_ahead(item / 2));
  endfunction

  // Slot pairs from two frames ahead of the stream on, so the reads outrun it and wrap round behind it
  task automatic check_all_slot_jc(string group);
    int pair;
    int start;
    start = (gen_frame + 2) % MF_FRAMES;
    for (int i = 0; i < MF_FRAMES; i++) begin
      pair = (start + i) % MF_FRAMES;
      wait_clear_of(pair);
      check_slot_jc(2 * pair, group);
      check_slot_jc(2 * pair + 1, group);
    end
  endtask

  // Every status register of a channel against the model
  task automatic check_chan_model(int chan, string group);
    logic [31:0] data;
    odtu_chan    ch;
    int          state;
    ch = chans[chan];
    wait_clear_of(ch.last_slot() / 2);
    reg_read(REG_CHAN_STATUS + 12'(chan), data);
    state = int'(data[1:0]);
    if (ch.state == STATE_ACTIVE)
      check(state >= 2 && int'(data[24:16]) <= 12 * ch.ts, group,
            $sformatf("channel %0d state %0d fill %0d, expected active", chan, state, data[24:16]));
    else
      check(state == (ch.enabled ? 1 : 0) && data[24:16] == 0, group,
            $sformatf("channel %0d state %0d fill %0d, expected %0d and empty", chan, state, data[24:16], ch.enabled));
    check(data[2] == (ch.enabled && ch.sink.synced), group,
          $sformatf("channel %0d GMP sync %0d, model %0d", chan, data[2], ch.sink.synced));
    check_chan_cm(chan, group);
    check_chan_cnd(chan, group);
    check_events(chan, group);
    check_gmp_errors(chan, group);
  endtask

  function automatic logic [31:0] slot_status_model(int slot);
    return slot_status_word(msi_alarm[slot], msi_mismatch[slot], rx_msi[slot]);
  endfunction

  // SLOT_STATUS against a value given by the test, which the model must give too
  task automatic expect_slot_status(int slot, bit alarm, bit mismatch, logic [15:0] msi, string group, string what);
    logic [31:0] expected;
    expected = slot_status_word(alarm, mismatch, msi);
    check(slot_status_model(slot) == expected, "model", $sformatf("%s: model %h, expected %h", what,
                                                                  slot_status_model(slot), expected));
    expect_reg(REG_SLOT_STATUS + 12'(slot), expected, 32'hFFFF_FFFF, group, what);
  endtask

  task automatic check_slot_model(int slot, string group);
    wait_clear_of(slot / 2);
    expect_reg(REG_SLOT_STATUS + 12'(slot), slot_status_word(msi_alarm[slot], msi_mismatch[slot], rx_msi[slot]), 32'hFFFF_FFFF,
               group, $sformatf("SLOT_STATUS %0d", slot));
    check_slot_jc(slot, group);
  endtask

  // Status and configuration of one channel against the model
  task automatic check_chan_end(int chan, string group);
    check_chan_model(chan, group);
    expect_reg(REG_CHAN_CFG + 12'(chan), chan_cfg_word(chan, chans[chan].enabled), 32'hFFFF_FFFF, group,
               $sformatf("CHAN_CFG %0d", chan));
  endtask

  // Global registers, and every register of the test's channels and their slots, against the
  // model. A test that has checked its channels on the way can leave them out.
  task automatic check_model_end(string group, bit with_jc, bit with_chans = 1'b1);
    logic [31:0] expected;
    int          nums [$];
    int          slots [$];
    int          s;
    check_global(group);
    expect_reg(REG_ALIGN_LOSS, align_losses, 32'hFFFF_FFFF, group, "ALIGN_LOSS");
    expect_reg(REG_LOOP_CFG, loop_cfg, 32'hFFFF_FFFF, group, "LOOP_CFG");
    expect_reg(REG_CFG_ERROR, 0, 32'hFFFF_FFFF, group, "CFG_ERROR");
    for (int c = 0; c < n_chan && with_chans; c++)
      if (chans[c] != null && chans[c].ts != 0)
        nums.push_back(c);
    sort_chans_ahead(nums);
    foreach (nums[i])
      check_chan_end(nums[i], group);
    slots_ahead(slots, 1'b1);
    foreach (slots[i]) begin
      s = slots[i];
      expected = slot_cfg_word(1'b1, cfg_slot_msi[s], cfg_slot_next[s], cfg_slot_chan[s]);
      expect_reg(REG_SLOT_CFG + 12'(s), expected, 32'hFFFF_FFFF, group, $sformatf("SLOT_CFG %0d", s));
      if (with_jc) begin
        check_slot_model(s, group);
      end else begin
        wait_clear_of(s / 2);
        expect_reg(REG_SLOT_STATUS + 12'(s), slot_status_word(msi_alarm[s], msi_mismatch[s], rx_msi[s]), 32'hFFFF_FFFF,
                   group, $sformatf("SLOT_STATUS %0d", s));
      end
    end
  endtask

  // Each channel c in nums with no slots yet gets one free slot, taken in a scattered order
  task automatic add_spread_channels(ref int nums[$], input int stride, input int offset);
    int free_slots [$];
    int slot;
    int k;
    for (int s = 0; s < N_SLOT; s++)
      if (src_chan[s] < 0)
        free_slots.push_back(s);
    k = 0;
    for (int c = 0; c < n_chan && k < free_slots.size(); c++) begin
      if (chans[c] != null)
        continue;
      slot = free_slots[(k * stride + offset) % free_slots.size()];
      add_channel(c, '{slot}, 400 + (c * 149) % 553, c % 3);
      nums.push_back(c);
      k++;
    end
  endtask

  // Channels whose JC comes early are set up before the stream, the rest in order of their
  // highest slot while multiframe 0 runs, each ahead of its JC.
  task automatic setup_staggered(int nums[$]);
    int order [$];
    int pair;
    int base;
    order = nums;
    order.sort() with (chans[item].last_slot());
    foreach (order[i])
      if (chans[order[i]].last_slot() / 2 < 3)
        setup_channel(order[i]);
    stream_start();
    base = gen_mf;
    foreach (order[i]) begin
      pair = chans[order[i]].last_slot() / 2;
      if (pair < 3)
        continue;
      setup_channel(order[i]);
      check(gen_mf == base && gen_frame < pair, "bench", $sformatf("channel %0d enabled after its JC", order[i]));
    end
  endtask

  // RESETS
  task automatic core_reset(int cycles);
    @(negedge core_clk);
    reset_cycle = cycle;
    core_rst_n = 1'b0;
    core_reset_model();
    wait_cycles(cycles);
    core_rst_n = 1'b1;
    core_reset_settle = 2;
  endtask

  function automatic void core_reset_model();
    for (int s = 0; s < N_SLOT; s++) begin
      cfg_slot_used[s] = 1'b0;
      cfg_slot_chan[s] = 0;
      cfg_slot_msi[s]  = 16'h0000;
      cfg_slot_next[s] = 0;
      rx_msi[s]        = 16'h0000;
      msi_mismatch[s]  = 1'b0;
      msi_alarm[s]     = 1'b0;
    end
    for (int lane = 0; lane < 2; lane++)
      psi_prev_mfas[lane] = -1;
    for (int c = 0; c < MAX_CHAN; c++) begin
      if (chans[c] != null) begin
        chans[c].disable_chan();
        chans[c].sink = new();
        chans[c].expect_overflow  = 0;
        chans[c].expect_underflow = 0;
        chans[c].expect_msi       = 0;
        chans[c].expect_gmp_loss  = 0;
      end
      chk_restart(c, cycle);
    end
    for (int c = 0; c < MAX_CHAN; c++)
      rate_due[c] = 1'b0;
    bench_aligned      = 1'b0;
    acquire_pending    = 1'b1;
    aligned_prev_start = 1'b0;
    period_valid       = 1'b0;
    last_period        = 0;
    period_before      = 0;
    period_changed     = cycle;
    align_losses       = 0;
    loop_cfg           = LOOP_CFG_RESET;
  endfunction

  task automatic bench_init();
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    scan_mode     = 1'b0;
    scan_en       = 1'b0;
    scan_in       = '0;
    core_rst_n    = 1'b0;
    ring_rst_n    = 1'b0;
    rx_valid      = 1'b0;
    rx_sof        = 1'b0;
    rx_somf       = 1'b0;
    rx_data       = '0;
    ring_in_valid = 1'b0;
    ring_in       = 8'h00;
    fail_count    = 0;
    n_chan        = 32;
    words_out     = 0;
    gen_on        = 1'b0;
    gen_frame     = 0;
    gen_row       = 0;
    gen_word      = 0;
    gen_mf        = 0;
    gen_frames_sent = 0;
    gen_mfas      = 8'h00;
    psi_frame_clean = 1'b0;
    core_release_cycle = 0;
    valid_cycles  = 0;
    ring_busy     = 1'b0;
    ring_byte_count = 0;
    ring_shift    = '0;
    ring_responses = 0;
    ring_answer_min = -1;
    ring_answer_max = 0;
    ring_pass_max   = 0;
    ring_sent_time  = -1.0;
    ring_reset_seen = 1'b0;
    ring_break_until = 0.0;
    ring_taken    = 0;
    core_quiet_from = LATE;
    core_quiet_to = 0;
    fill_sampling = 1'b0;
    loop_checks   = 0;
    loop_errors_seen = 0;
    loop_integ_max = 0;
    for (int i = 0; i < 2; i++)
      frame_jc[i] = '0;
    for (int m = 0; m < MAX_MF; m++)
      mf_cycle[m] = 0;
    test_state_init();
  endtask

  // State of one test. The stream position and the multiframe count carry over to the next
  // test of a run.
  function automatic void test_state_init();
    mfas_mode     = 0;
    mfas_mf       = 0;
    mfas_frame    = 0;
    mfas_shift    = 0;
    valid_mode    = VALID_FULL;
    gap_junk      = 1'b0;
    forced_gap    = 0;
    pause_cycles  = 0;
    pattern_index = 0;
    pattern_left  = BURSTS[0];
    pattern_in_gap = 1'b0;
    spread_sum    = 0;
    spread_owed   = 0;
    inj_omfi_mf   = -1;
    inj_omfi_frame = 0;
    inj_omfi_lane = 0;
    inj_somf_mf   = -1;
    inj_somf_frame = 0;
    inj_sof_mf    = -1;
    inj_sof_frame = 0;
    inj_sof_kind  = 0;
    regain_mf     = -1;
    lag_until     = 0;
    last_period   = 0;
    window_on     = 1'b0;
    window_clean  = 1'b1;
    window_cycles = 0;
    window_valid  = 0;
    core_reset_settle = 0;
    reset_cycle   = 0;
    for (int s = 0; s < N_SLOT; s++) begin
      src_chan[s]     = -1;
      src_pos[s]      = 0;
      msi_override[s] = -1;
      for (int m = 0; m < MAX_MF; m++)
        jc_forced[s][m] = 1'b0;
    end
    for (int m = 0; m < MAX_MF; m++) begin
      mf_gaps[m] = 0;
      for (int f = 0; f < MF_FRAMES; f++)
        pause_at[m][f] = 1'b0;
    end
    for (int c = 0; c < MAX_CHAN; c++) begin
      chans[c]          = null;
      gen_words[c]      = 0;
      start_rate[c]     = 0;
      start_rate_mf[c]  = -1;
      rate_due[c]       = 1'b0;
      chk_strict[c]     = 1'b0;
      chk_tolerant[c]   = 1'b0;
      chk_fixed[c]      = 1'b0;
      chk_lo[c]         = NEVER;
      chk_hi[c]         = -1;
      chk_deadline[c]   = 0;
      chk_have_last[c]  = 1'b0;
      chk_mf[c]         = 0;
      chk_round[c]      = 0;
      chk_pos[c]        = 0;
      chk_restart_mf[c] = -1;
      chk_restarts[c]   = 0;
      chk_out[c]        = 0;
      chk_total[c]      = 0;
      chk_last_cycle[c] = 0;
      chk_min_gap[c]    = LATE;
      fill_min[c]       = NEVER;
      fill_max[c]       = -1;
      for (int b = 0; b < 4; b++)
        pair_seen[b][c] = 1'b0;
      pair_same[c]  = 0;
      pair_high[c]  = 0;
      for (int m = 0; m < MAX_MF; m++)
        gen_base[c][m] = 0;
    end
    core_reset_model();
  endfunction

  // Both resets from power-up, then the ID register
  task automatic bench_start();
    logic [31:0] id;
    // Outputs are judged once each reset has met a few edges of its clock
    repeat (3) @(posedge ring_clk);
    @(negedge core_clk);
    bench_started = 1'b1;
    wait_cycles(4);
    repeat (2) @(negedge ring_clk);
    core_rst_n = 1'b1;
    core_reset_settle = 2;
    ring_rst_n = 1'b1;
    repeat (4) @(negedge ring_clk);
    reg_read(REG_ID, id);
    n_chan = int'(id - ID_BASE);
    check(n_chan >= 32 && n_chan <= 40, "registers", $sformatf("ID %h", id));
    if (n_chan < 32 || n_chan > 40)
      n_chan = 32;
  endtask

  task automatic stream_start();
    stream_restart();
    gen_on = 1'b1;
  endtask

  // RESET PULSES
  // A pulse on core_rst_n. Words already on their way may still leave in the cycles before the
  // registers take the reset, and none after that until the release has gone through.
  task automatic core_pulse(realtime width);
    longint fall_cycle;
    fall_cycle = cycle;
    reset_cycle = cycle;
    core_rst_n = 1'b0;
    core_reset_model();
    for (int c = 0; c < MAX_CHAN; c++)
      if (!chk_tolerant[c])
        chk_deadline[c] = fall_cycle + RESET_EDGES - 1;
    core_quiet_from = fall_cycle + RESET_EDGES;
    core_quiet_to   = LATE;
    #(width);
    core_rst_n = 1'b1;
    core_quiet_to = cycle + RESET_EDGES;
  endtask

  task automatic ring_pulse(realtime width);
    ring_rst_n = 1'b0;
    ring_break_until = LATE;
    #(width);
    ring_rst_n = 1'b1;
    ring_break_until = $realtime + 4 * RING_PERIOD;
  endtask

  // Waits for the next core_clk rising edge and then a fraction of a core_clk period
  task automatic wait_core_phase(real fraction);
    @(posedge core_clk);
    #(fraction * period_ns);
  endtask

  // Between two tests of one run the channels are disabled and a core reset clears the slice,
  // and the bench forgets the last test's channels. The stream position and multiframe count
  // go on. The channels go first so that no word is under way when the reset comes.
  task automatic bench_restart();
    fill_sampling = 1'b0;
    while (ring_busy)
      @(negedge ring_clk);
    scan_mode = 1'b0;
    for (int c = 0; c < MAX_CHAN; c++)
      if (chans[c] != null && chans[c].enabled)
        disable_channel(c);
    wait_cycles(100);
    gen_on = 1'b0;
    core_reset(20);
    wait_cycles(20);
    test_state_init();
  endtask

  // FINISH
  task automatic finish_run();
    int failures;
    if (probe_count > 0) begin
      $display("NOTE %0d probes inside the design saw %0d ring requests and %0d core accesses", probe_count,
               probe_requests, probe_accesses);
      check(probe_failures == 0, "probes", $sformatf("%0d probe failures", probe_failures));
    end
    $display("FIGURE cycles %0d", cycle);
    foreach (group_order[i])
      $display("CHECK %s %0d checks %0d failures", group_order[i], group_checks[group_order[i]],
               group_fails[group_order[i]]);
    $display("NOTE ring: answers began %0d to %0d ring cycles after the request's last byte, frames passed on after at most %0d",
             ring_answer_min, ring_answer_max, ring_pass_max);
    $display("RUN test=%s cycles=%0d valid=%0d words_out=%0d ring_responses=%0d", test_name, cycle, valid_cycles,
             words_out, ring_responses);
    failures = fail_count;
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d checks failed", failures);
    end
    $finish;
  endtask

  initial begin : watchdog
    while ($realtime < watchdog_us * 1000.0)
      #(watchdog_us * 1000.0 - $realtime);
    check(0, "watchdog", $sformatf("run did not finish in %0d us", watchdog_us));
    $display("BENCH FAIL");
    $error("watchdog expired");
    $finish;
  end


  // Every channel number on its own slots with its own JC sequence, and a C8D sum step below
  // 2 x ts so that each has a CnD. The stops come one slot pair at a time (wrong MSI) and as
  // one half of the channels at a multiframe start (GMP synchronization lost), while the other
  // channels run on. Context accesses and counter clears of one channel must leave its own
  // state and every other channel as they were.
  task automatic clear_chan_events(int chan);
    reg_write(REG_CHAN_EVENTS + 12'(chan), 32'hFFFF_FFFF);
    chans[chan].expect_overflow  = 0;
    chans[chan].expect_underflow = 0;
    chans[chan].expect_msi       = 0;
    chans[chan].expect_gmp_loss  = 0;
  endtask

  task automatic clear_gmp_errors(int chan);
    wait_clear_of(chans[chan].last_slot() / 2);
    reg_write(REG_CHAN_GMP_ERR + 12'(chan), 32'hFFFF_FFFF);
    chans[chan].sink.crc6_errors = 0;
    chans[chan].sink.crc9_errors = 0;
  endtask

  task automatic check_chan_sync(int chan, string group);
    logic [31:0] data;
    reg_read(REG_CHAN_STATUS + 12'(chan), data);
    check(data[2] == (chans[chan].enabled && chans[chan].sink.synced), group,
          $sformatf("channel %0d GMP sync %0d, model %0d", chan, data[2], chans[chan].sink.synced));
  endtask

  // GMP error counts of one half cleared, each in the multiframe of a JC that changed its Cm and
  // after that JC's decode, with its context, Cm, CnD and synchronization read back
  task automatic clear_half_after_jc(int nums[$], bit upper, int mf);
    int order [$];
    foreach (nums[i])
      if ((nums[i] >= n_chan / 2) == upper)
        order.push_back(nums[i]);
    order.sort() with (chans[item].last_slot());
    foreach (order[i]) begin
      wait_frame(mf, chans[order[i]].last_slot() / 2 + 2);
      clear_gmp_errors(order[i]);
      check_gmp_errors(order[i], "context");
      check_chan_cnd(order[i], "context");
      check_chan_cm(order[i], "context");
      check_chan_sync(order[i], "context");
    end
  endtask

  // Every channel's events read, those of each channel of one parity of its number cleared, and
  // every channel read again. A channel number differs from each number one bit away in parity,
  // so a clear taken by a neighbour shows on a channel that keeps its counts. The second pass
  // runs in stream order and keeps clear of each channel's JC decode. A test that reads every
  // channel against the model next leaves the second pass to that.
  task automatic clear_events_of_parity(int nums[$], bit parity, string group, bit read_back = 1'b1);
    int order [$];
    foreach (nums[i])
      check_events(nums[i], group);
    foreach (nums[i])
      if ($countones(nums[i]) % 2 == parity)
        clear_chan_events(nums[i]);
    if (!read_back)
      return;
    order = nums;
    sort_chans_ahead(order);
    foreach (order[i]) begin
      wait_clear_of(chans[order[i]].last_slot() / 2);
      check_events(order[i], group);
      check_chan_cnd(order[i], group);
      check_chan_cm(order[i], group);
    end
  endtask

  task automatic test_channels();
    int nums [$];
    int list [$];
    int changes [5] = '{CHANGE_NONE, CHANGE_INC1, CHANGE_DEC1, CHANGE_INC2, CHANGE_DEC2};
    int base;
    int cm_next;
    int combo;
    int upper;
    int sync_m;
    int free_m;
    int wrong_mf [N_SLOT];
    int restarted;
    bit odd;
    // Channels below N_SLOT - n_chan take two slots, so every slot is used at 32 and at 40
    // channels. At 40 the one-slot formula alone places every channel.
    restarted = 0;
    for (int c = 0; c < n_chan; c++) begin
      list.delete();
      if (c < N_SLOT - n_chan) begin
        list.push_back((26 * c + 7) % 40);
        list.push_back((26 * c + 20) % 40);
      end else begin
        list.push_back((13 * c + 111) % 40);
      end
      add_channel(c, list, 300 + (c * 211) % 640, c < N_SLOT - n_chan ? 1 + c % 3 : 1);
      nums.push_back(c);
    end
    foreach (src_chan[s])
      check(src_chan[s] >= 0, "bench", $sformatf("slot %0d left without a channel", s));
    mfas_mode = 1;
    setup_staggered(nums);
    base = gen_mf;

    // JC sequences: every change with every single bit error of either octet over the three
    // multiframes of each half that keep synchronization, and CRC-9 failures in turn.
    // Synchronization is lost by the lower half in base + 1 and by the upper half in base + 3,
    // each while the other half runs, and found again with an unchanged Cm a multiframe later.
    for (int m = 1; m <= 5; m++) begin
      foreach (nums[i]) begin
        upper   = nums[i] >= n_chan / 2;
        sync_m  = upper ? 3 : 1;
        free_m  = m < sync_m ? m - 1 : m - 3;
        combo   = 3 * i + free_m;
        cm_next = chans[nums[i]].cm_src[(base + m) % MAX_MF] + change_delta(changes[combo % 5]);
        if (m == sync_m || m == sync_m + 1) begin
          cm_next = chans[nums[i]].cm_src[(base + m) % MAX_MF];
          chans[nums[i]].jc_error[(base + m) % MAX_MF] = m == sync_m ? JC_BOTH_BITS : JC_CLEAN;
        end else begin
          if (combo < 60)
            chans[nums[i]].jc_error[(base + m) % MAX_MF] = ((combo / 5) % 2 == 0 ? JC_JC1_AT : JC_JC2_AT) + combo / 10;
          else
            chans[nums[i]].jc_error[(base + m) % MAX_MF] = combo % 2 == 0 ? JC_CLEAN : JC_CRC6_BIT;
        end
        set_cm(nums[i], base + m + 1, cm_next);
        chans[nums[i]].sigma_bad[(base + m) % MAX_MF] = (i + m) % 3 == 0;
      end
    end

    wait_frame(base + 1, 0);
    wait_cycles(300);
    foreach (nums[i])
      check_start_rate(nums[i], "rate");

    // Error counts cleared after a JC that changed Cm: the upper half in base + 2, the lower
    // half in base + 3, after it started again
    clear_half_after_jc(nums, 1, base + 2);
    wait_frame(base + 3, 0);
    wait_cycles(300);
    foreach (nums[i])
      if (start_rate_mf[nums[i]] == base + 3)
        check_start_rate(nums[i], "rate");
    clear_half_after_jc(nums, 0, base + 3);

    // Every channel holds a synchronization loss: the odd channel numbers cleared
    wait_frame(base + 4, 0);
    wait_cycles(300);
    clear_events_of_parity(nums, 1, "clear");

    // A wrong MSI on every slot, in the multiframe that carries the slot's MSI: in base + 5 or
    // base + 6 for the lower half, in base + 6 or base + 7 for the upper half, so the channels
    // stop one slot pair after another. Each wrong MSI is read back in the next multiframe,
    // before the slot's MSI comes again, so every bit of every slot is seen at 0 and at 1.
    for (int s = 0; s < N_SLOT; s++) begin
      wrong_mf[s] = base + 5 + (src_chan[s] >= n_chan / 2);
      if (wrong_mf[s] % 2 != msi_parity(s))
        wrong_mf[s]++;
    end
    for (int m = base + 5; m <= base + 8; m++) begin
      wait_frame(m, 0);
      for (int s = 0; s < N_SLOT; s++)
        msi_override[s] = wrong_mf[s] == m ? int'(msi_of(src_chan[s]) ^ 16'hFFFF) : -1;
      wait_cycles(300);
      foreach (nums[i])
        if (start_rate_mf[nums[i]] == m)
          check_start_rate(nums[i], "rate");
      for (int s = 0; s < N_SLOT; s++)
        if (wrong_mf[s] == m - 1)
          expect_reg(REG_SLOT_STATUS + 12'(s), slot_status_model(s), 32'hFFFF_FFFF, "msi_bits",
                     $sformatf("SLOT_STATUS %0d", s));
    end
    check_loop_rates("loop");

    // Every channel holds an MSI stop: the even channel numbers cleared. A lower channel whose
    // slots all had their wrong MSI in base + 5 runs again from base + 8.
    foreach (nums[i]) begin
      odd = $countones(nums[i]) % 2 == 1;
      check(chans[nums[i]].expect_msi == 1 && chans[nums[i]].expect_gmp_loss == (odd ? 0 : 1), "bench",
            $sformatf("channel %0d: %0d MSI stops and %0d synchronization losses", nums[i], chans[nums[i]].expect_msi,
                      chans[nums[i]].expect_gmp_loss));
      if (chans[nums[i]].state == STATE_ACTIVE) begin
        check_running(nums[i], base + 8, "channels");
        restarted++;
      end
    end
    check(restarted > 0, "bench", "no channel ran again after its wrong MSI");
    clear_events_of_parity(nums, 0, "clear", 1'b0);
    check_model_end("channels_end", 1'b0);
  endtask

  // TESTS
  function automatic void set_cm(int chan, int from_mf, int cm);
    for (int m = from_mf; m < MAX_MF; m++)
      chans[chan].cm_src[m] = cm;
  endfunction

  task automatic figure_rate(string name, longint words, longint cycles);
    $display("FIGURE %s %.4f", name, cycles > 0 ? real'(words) / real'(cycles) : 0.0);
  endtask

  // All 40 slots over ten channels of mixed sizes, rx_valid on every cycle
  task automatic test_workload();
    int sizes [10] = '{1, 1, 2, 2, 3, 4, 5, 6, 8, 8};
    int cms [10]   = '{952, 454, 951, 700, 476, 475, 900, 952, 600, 800};
    int nums [10];
    int list [$];
    int next;
    bit events_clean;
    logic [31:0] data;
    nums = '{0, 3, 7, 12, 17, 21, 26, 29, 30, n_chan - 1};
    next = 0;
    foreach (sizes[i]) begin
      list.delete();
      repeat (sizes[i]) begin
        list.push_back((next * 17 + 5) % 40);
        next++;
      end
      add_channel(nums[i], list, cms[i], i + 1);
    end
    foreach (nums[i])
      setup_channel(nums[i]);
    stream_start();

    wait_frame(1, 0);
    wait_cycles(300);
    foreach (nums[i])
      check_start_rate(nums[i], "rate");
    wait_frame(1, 3);
    window_on = 1'b1;
    wait_frame(1, 8);
    check_global("status");
    foreach (nums[i]) begin
      check_chan_status(nums[i], 3, "status");
      check_chan_cm(nums[i], "cm");
    end

    // Every register against the model while the window runs, then the loop's first update
    check_model_end("workload_end", 1'b0);
    wait_frame(2, 1);
    window_on = 1'b0;
    check_loop_rates("loop");

    events_clean = 1'b1;
    foreach (nums[i]) begin
      check_running(nums[i], 1, "workload");
      reg_read(REG_CHAN_EVENTS + 12'(nums[i]), data);
      check(data == 0, "events", $sformatf("channel %0d events %h", nums[i], data));
      events_clean &= data == 0;
      check_gmp_errors(nums[i], "gmp");
    end
    check(window_valid == window_cycles, "workload", "rx_valid was low in the window");
    $display("NOTE workload window of %0d cycles from mf 1 frame 3", window_cycles);
    figure_rate("slot_words_per_cycle", window_clean && events_clean && fail_count == 0 ? 2 * window_valid : 0,
                window_cycles);
  endtask

  // GMP cases at about 77% valid cycles in bursts
  task automatic test_burst();
    int nums [13]  = '{1, 2, 4, 5, 6, 10, 11, 13, 14, 15, 18, 19, 22};
    int early [9]  = '{1, 2, 4, 5, 6, 10, 13, 14, 22};
    int lost [3]   = '{15, 18, 19};
    valid_mode = VALID_BURST;
    gap_junk   = 1'b1;
    add_channel(1,  '{9}, 454, 1);
    add_channel(2,  '{8, 11}, 951, 5);
    add_channel(4,  '{12, 14, 15}, 952, 4);
    add_channel(5,  '{16, 17, 18, 19}, 500, 7);
    add_channel(6,  '{20, 23}, 600, 2);
    add_channel(10, '{21, 22, 25}, 700, 6);
    add_channel(11, '{24}, 300, 1);
    add_channel(13, '{26, 27, 28, 29}, 800, 3);
    add_channel(14, '{30, 33}, 400, 2);
    add_channel(15, '{31, 32, 34}, 650, 5);
    add_channel(18, '{35}, 952, 1);
    add_channel(19, '{36}, 900, 0);
    add_channel(22, '{37, 39}, 100, 3);

    // +1 with a CRC-6 error, then a clean +1
    set_cm(5, 2, 501);
    set_cm(5, 3, 502);
    chans[5].jc_error[1] = JC_CRC6_BIT;
    // +1 read from JC2 alone, then +2 read from JC1 alone
    set_cm(6, 2, 601);
    set_cm(6, 3, 603);
    chans[6].jc_error[1] = JC_JC1_BIT;
    chans[6].jc_error[2] = JC_JC2_BIT;
    // -1 then -2
    set_cm(10, 2, 699);
    set_cm(10, 3, 697);
    // enabled and then sent an increment: no sync until II = DI
    set_cm(11, 1, 301);
    // new value, then a CRC-9 error
    set_cm(13, 2, 850);
    chans[13].jc_error[2] = JC_CRC9_BIT;
    chans[14].jc_error[1] = JC_PARITY_BIT;
    // sync losses: unknown pattern, Cm above 952, both octets bad
    chans[15].jc_error[1] = JC_BAD_CHANGE;
    set_cm(18, 2, 960);
    set_cm(18, 3, 952);
    chans[19].jc_error[1] = JC_BOTH_BITS;

    foreach (nums[i])
      setup_channel(nums[i]);
    stream_start();

    wait_frame(1, 0);
    wait_cycles(300);
    foreach (early[i])
      check_start_rate(early[i], "rate");
    check_chan_status(11, 1, "status");
    check_global("status");
    for (int i = 0; i < 4; i++)
      check_chan_status(nums[i], 3, "status");

    wait_frame(2, 0);
    wait_cycles(300);
    check_start_rate(11, "rate");
    check_loop_rates("loop");
    foreach (lost[i])
      check_chan_status(lost[i], 1, "status");

    // Every MF2 JC decoded, no MF3 JC before frame 4
    wait_frame(3, 0);
    wait_cycles(200);
    foreach (lost[i])
      check_start_rate(lost[i], "rate");
    foreach (nums[i]) begin
      check_chan_cm(nums[i], "cm");
      check_chan_cnd(nums[i], "cnd");
    end
    check(gen_mf == 3 && gen_frame < 4, "bench", "GMP read-out ran into the next JC");
    check_loop_rates("loop");

    wait_frame(3, 5);
    foreach (nums[i]) begin
      check_events(nums[i], "events");
      check_gmp_errors(nums[i], "gmp");
    end
    foreach (early[i])
      check_running(early[i], 1, "gmp_run");
    check_running(11, 2, "gmp_run");
    foreach (lost[i])
      check_running(lost[i], 3, "gmp_run");
    check_slot_jc(19, "slot_jc");
    check_slot_jc(38, "slot_jc");

    // OMFI error on lane 0 while aligned
    inj_omfi_mf    = 3;
    inj_omfi_frame = gen_frame + 1;
    inj_omfi_lane  = 0;
    wait_frame(3, inj_omfi_frame + 1);
    expect_reg(REG_ALIGN_LOSS, 1, 32'h0000_FFFF, "align", "ALIGN_LOSS after an OMFI error");
    check_global("align");
    check_chan_status(4, 1, "align");
    check_events(4, "align");
  endtask

  // One LO ODU on all 40 slots, on channel 26 at 77% of cycles and on channel 5 at every cycle
  task automatic test_wide(int mode);
    int list [$];
    int chan;
    chan = mode == VALID_BURST ? 26 : 5;
    valid_mode = mode;
    gap_junk   = mode == VALID_BURST;
    for (int s = 0; s < 40; s++)
      list.push_back(s);
    add_channel(chan, list, 952, 17);
    set_cm(chan, 2, mode == VALID_BURST ? 250 : 476);
    setup_channel(chan);
    stream_start();

    wait_frame(1, 0);
    wait_cycles(300);
    check_start_rate(chan, "rate");
    if (mode == VALID_FULL) begin
      wait_frame(1, 2);
      check_all_slot_jc("slot_jc");
    end
    wait_frame(1, 10);
    check_chan_status(chan, 3, "status");
    check_lag(chan, "wide");
    wait_frame(2, 1);
    check_loop_rates("loop");
    check_chan_cm(chan, "cm");
    if (mode == VALID_FULL) begin
      wait_frame(2, 2);
      check_all_slot_jc("slot_jc");
    end
    wait_frame(2, 12);
    check_chan_status(chan, 3, "status");
    check_running(chan, 1, "wide");
    check_events(chan, "events");
    check_gmp_errors(chan, "gmp");
  endtask

  // Counting MFAS from the first frame: slot s has its MSI in frame 2 (s div 2) + 1 of the run
  task automatic clear_pattern_slots(int from, int to);
    int frames;
    for (int s = from; s < to; s++) begin
      if (s == 37)
        continue;
      frames = 2 * (s / 2) + 2;
      wait_frame(frames / MF_FRAMES, frames % MF_FRAMES);
      write_slot_cfg(s, 1'b0, 0, 0, 16'h0000);
    end
  endtask

  // One single-slot channel alone, with the register and ring checks around it
  task automatic test_single();
    logic [31:0] data;
    logic [31:0] expected;
    logic [55:0] frame;
    int          status;
    int          tries;
    int          pattern_chan;
    int          slots [3] = '{0, 37, 39};
    int          nums [2]  = '{0, 9};
    logic [11:0] addrs [9] = '{12'h005, 12'h0FF, 12'h128, 12'h13F, 12'h168, 12'h1A8, 12'h1E8, 12'h3C0, 12'hFFF};

    // Reset values
    check_global("reset_values");
    expect_reg(REG_ALIGN_LOSS, 0, 32'hFFFF_FFFF, "reset_values", "ALIGN_LOSS");
    expect_reg(REG_LOOP_CFG, LOOP_CFG_RESET, 32'hFFFF_FFFF, "reset_values", "LOOP_CFG");
    expect_reg(REG_CFG_ERROR, 0, 32'hFFFF_FFFF, "reset_values", "CFG_ERROR");
    foreach (slots[i])
      expect_reg(REG_SLOT_CFG + 12'(slots[i]), 0, 32'hFFFF_FFFF, "reset_values", "SLOT_CFG");
    for (int s = 0; s < N_SLOT; s++)
      expect_reg(REG_SLOT_STATUS + 12'(s), 0, 32'hFFFF_FFFF, "reset_values", $sformatf("SLOT_STATUS %0d", s));
    foreach (nums[i]) begin
      expect_reg(REG_CHAN_CFG + 12'(nums[i]), 0, 32'hFFFF_FFFF, "reset_values", "CHAN_CFG");
      expect_reg(REG_CHAN_STATUS + 12'(nums[i]), 0, 32'hFFFF_FFFF, "reset_values", "CHAN_STATUS");
      expect_reg(REG_CHAN_EVENTS + 12'(nums[i]), 0, 32'hFFFF_FFFF, "reset_values", "CHAN_EVENTS");
      expect_reg(REG_CHAN_GMP_ERR + 12'(nums[i]), 0, 32'hFFFF_FFFF, "reset_values", "CHAN_GMP_ERR");
      expect_reg(REG_CHAN_RATE + 12'(nums[i]), 0, 32'hFFFF_FFFF, "reset_values", "CHAN_RATE");
    end
    expect_reg(REG_CHAN_CFG + 12'(n_chan - 1), 0, 32'hFFFF_FFFF, "reset_values", "CHAN_CFG of the last channel");

    // Unlisted addresses and channels from N_CHAN up, and ring frames, ahead of the stream so
    // that the MSI alarm checks below end within multiframe 1 at 40 channels too
    foreach (addrs[i]) begin
      reg_access(1'b0, addrs[i], '0, status, data, tries);
      check(status == RING_NO_REG, "no_register", $sformatf("read of 0x%03h status %0d", addrs[i], status));
      reg_access(1'b1, addrs[i], 32'hFFFF_FFFF, status, data, tries);
      check(status == RING_NO_REG, "no_register", $sformatf("write of 0x%03h status %0d", addrs[i], status));
    end
    if (n_chan < 64) begin
      for (int r = 0; r < 8; r++) begin
        reg_access(1'b1, REG_CHAN_CFG + 12'(64 * r + n_chan), 32'h8000_0000, status, data, tries);
        check(status == RING_NO_REG, "no_register", $sformatf("channel register 0x%03h status %0d",
                                                              REG_CHAN_CFG + 12'(64 * r + n_chan), status));
      end
    end
    expect_reg(REG_CFG_ERROR, 0, 32'hFFFF_FFFF, "no_register", "CFG_ERROR after unlisted writes");
    expect_reg(REG_SLOT_CFG + 12'd39, 0, 32'hFFFF_FFFF, "no_register", "slot 39 untouched by the write to 0x128");

    // Ring frames not for this slice, broken frames and frames that meet
    ring_send(ring_request(1'b0, 3, REG_ID, 32'hCAFE_F00D));
    ring_receive(frame, 400);
    check(frame == ring_request(1'b0, 2, REG_ID, 32'hCAFE_F00D), "ring_frames",
          $sformatf("request with hop count 3 came back as %h", frame));
    frame = {1'b1, 1'b1, 2'd2, 4'd0, 8'h01, 8'h23, 32'h0BAD_BEEF};
    ring_send(frame);
    ring_receive(frame, 400);
    check(frame == {1'b1, 1'b1, 2'd2, 4'd0, 8'h01, 8'h23, 32'h0BAD_BEEF}, "ring_frames",
          $sformatf("response passed on as %h", frame));
    ring_send(ring_request(1'b1, 0, REG_LOOP_CFG, 32'h0000_0A0B) >> 24, 4);
    repeat (3) @(negedge ring_clk);
    expect_reg(REG_LOOP_CFG, LOOP_CFG_RESET, 32'hFFFF_FFFF, "ring_frames", "LOOP_CFG after a broken frame");
    // A second request straight after the first is dropped
    ring_send_pair(ring_request(1'b1, 0, REG_LOOP_CFG, 32'h0000_0305), ring_request(1'b1, 0, REG_LOOP_CFG, 32'h0000_0C0D));
    ring_receive(frame, 400);
    check(frame == {1'b1, 1'b1, 2'd0, 4'd0, 4'd0, REG_LOOP_CFG, 32'h0000_0305}, "ring_frames",
          $sformatf("response %h to the first of two requests", frame));
    repeat (100) @(negedge ring_clk);
    check(ring_rx_q.size() == 0, "ring_frames", "the second of two requests was answered");
    ring_rx_q.delete();
    ring_rx_time.delete();
    expect_reg(REG_LOOP_CFG, 32'h0000_0305, 32'hFFFF_FFFF, "ring_frames", "LOOP_CFG after two requests");
    reg_write(REG_LOOP_CFG, LOOP_CFG_RESET);

    add_channel(9, '{37}, 952, 1);
    set_cm(9, 2, 100);
    setup_channel(9);
    stream_start();

    // Configuration registers read back, unlisted bits zero
    for (int s = 0; s < 40; s++) begin
      if (s == 37)
        continue;
      pattern_chan = (s * 7 + 3) % n_chan;
      if (pattern_chan == 9)
        pattern_chan = 10;
      data = {1'b1, 1'b1, 16'(s * 2869 + 1), 6'(39 - s), 2'b10, 6'(pattern_chan)};
      reg_write(REG_SLOT_CFG + 12'(s), data);
      cfg_slot_used[s] = 1'b1;
      cfg_slot_chan[s] = pattern_chan;
      cfg_slot_msi[s]  = data[29:14];
      cfg_slot_next[s] = 39 - s;
      expect_reg(REG_SLOT_CFG + 12'(s), data & 32'hBFFF_FF3F, 32'hFFFF_FFFF, "readback", $sformatf("SLOT_CFG %0d", s));
    end
    for (int c = 0; c < n_chan; c++) begin
      if (c == 9)
        continue;
      data = {1'b0, 9'h1AB, 6'(c + 1), 2'b01, 6'(63 - c), 2'b10, 6'(c)};
      reg_write(REG_CHAN_CFG + 12'(c), data);
      expect_reg(REG_CHAN_CFG + 12'(c), data & 32'h003F_3F3F, 32'hFFFF_FFFF, "readback", $sformatf("CHAN_CFG %0d", c));
    end
    reg_write(REG_LOOP_CFG, 32'hFFFF_FFFF);
    expect_reg(REG_LOOP_CFG, 32'h0000_0F0F, 32'hFFFF_FFFF, "readback", "LOOP_CFG");
    reg_write(REG_LOOP_CFG, LOOP_CFG_RESET);
    expect_reg(REG_CFG_ERROR, 0, 32'hFFFF_FFFF, "readback", "no write was ignored so far");
    reg_write(REG_ID, 32'h1234_5678);
    expect_reg(REG_ID, ID_BASE + 32'(n_chan), 32'hFFFF_FFFF, "readback", "ID after a write");

    // Clear the pattern configuration again, each slot once its MSI has come. Slots 0 to 19
    // have theirs in multiframe 0, the others in multiframe 1.
    clear_pattern_slots(0, 20);
    for (int c = 0; c < n_chan; c++)
      if (c != 9)
        reg_write(REG_CHAN_CFG + 12'(c), 32'h0);

    wait_frame(1, 0);
    wait_cycles(300);
    check_start_rate(9, "rate");
    check_chan_status(9, 3, "status");
    check_global("status");

    // Ignored configuration writes
    expected = slot_cfg_word(1'b1, msi_of(9), 37, 9);
    reg_write(REG_SLOT_CFG + 12'd37, slot_cfg_word(1'b1, 16'h7777, 37, 9));
    expect_reg(REG_SLOT_CFG + 12'd37, expected, 32'hFFFF_FFFF, "cfg_error", "SLOT_CFG of an enabled channel");
    expect_reg(REG_CFG_ERROR, 1, 32'hFFFF_FFFF, "cfg_error", "CFG_ERROR after a slot write");
    reg_write(REG_CFG_ERROR, 0);
    expect_reg(REG_CFG_ERROR, 1, 32'hFFFF_FFFF, "cfg_error", "CFG_ERROR after writing 0");
    reg_write(REG_CFG_ERROR, 1);
    expect_reg(REG_CFG_ERROR, 0, 32'hFFFF_FFFF, "cfg_error", "CFG_ERROR after writing 1");
    reg_write(REG_SLOT_CFG + 12'd16, slot_cfg_word(1'b1, msi_of(9), 37, 9));
    expect_reg(REG_SLOT_CFG + 12'd16, 0, 32'hFFFF_FFFF, "cfg_error", "SLOT_CFG moved into an enabled channel");
    expect_reg(REG_CFG_ERROR, 1, 32'hFFFF_FFFF, "cfg_error", "CFG_ERROR after a move");
    reg_write(REG_CFG_ERROR, 1);
    reg_write(REG_CHAN_CFG + 12'd9, {1'b1, 9'b0, 6'd2, 2'b00, 6'd37, 2'b00, 6'd36});
    expect_reg(REG_CHAN_CFG + 12'd9, chan_cfg_word(9, 1'b1), 32'hFFFF_FFFF, "cfg_error", "CHAN_CFG of an enabled channel");
    expect_reg(REG_CFG_ERROR, 1, 32'hFFFF_FFFF, "cfg_error", "CFG_ERROR after a channel write");
    reg_write(REG_CFG_ERROR, 1);
    clear_pattern_slots(20, 40);

    wait_frame(2, 0);
    wait_cycles(300);
    check_chan_cm(9, "cm");
    check_chan_cnd(9, "cnd");
    check_slot_jc(37, "slot_jc");
    check_slot_jc(36, "slot_jc");
    expect_reg(REG_SLOT_STATUS + 12'd37, slot_status_word(1'b0, 1'b0, msi_of(9)), 32'hFFFF_FFFF, "msi", "SLOT_STATUS 37");

    // The pattern slots were used when their MSI of 0x8000 came, so each holds a mismatch and
    // its alarm until the alarm is written with 1. No MSI comes again in this run.
    for (int s = 0; s < 40; s++) begin
      if (s == 37)
        continue;
      expect_reg(REG_SLOT_STATUS + 12'(s), slot_status_word(1'b1, 1'b1, 16'h8000), 32'hFFFF_FFFF, "msi_alarm",
                 $sformatf("SLOT_STATUS %0d", s));
      reg_write(REG_SLOT_STATUS + 12'(s), 32'h0000_0200);
      msi_alarm[s] = 1'b0;
      expect_reg(REG_SLOT_STATUS + 12'(s), slot_status_word(1'b0, 1'b1, 16'h8000), 32'hFFFF_FFFF, "msi_alarm",
                 $sformatf("SLOT_STATUS %0d after writing 1 to the alarm", s));
    end
    check(gen_mf == 2, "bench", "MSI alarm checks ran into mf 3");

    check_running(9, 1, "single");
    check_events(9, "events");
    check_gmp_errors(9, "gmp");
    // Words of one channel on one slot are paced by its credits
    check(chk_min_gap[9] >= 15, "credit_pacing", $sformatf("words of channel 9 only %0d cycles apart", chk_min_gap[9]));
    $display("NOTE words of channel 9 at least %0d cycles apart", chk_min_gap[9]);

    // rx_sof missing at a frame start
    inj_sof_mf    = gen_mf + (gen_frame + 2) / MF_FRAMES;
    inj_sof_frame = (gen_frame + 1) % MF_FRAMES;
    inj_sof_kind  = 2;
    wait_frame(inj_sof_mf, inj_sof_frame + 1);
    expect_reg(REG_ALIGN_LOSS, 1, 32'hFFFF_FFFF, "align", "ALIGN_LOSS after a missing rx_sof");
    check_global("align");
    check_chan_status(9, 1, "align");
    check_events(9, "align");
    reg_write(REG_ALIGN_LOSS, 32'h0);
    expect_reg(REG_ALIGN_LOSS, 0, 32'hFFFF_FFFF, "align", "ALIGN_LOSS after a write");

    // Clearing the enable changes nothing else
    reg_write(REG_CHAN_CFG + 12'd9, {1'b0, 9'b0, 6'd3, 2'b00, 6'd20, 2'b00, 6'd1});
    chans[9].disable_chan();
    chk_restart(9, cycle + 40);
    expect_reg(REG_CHAN_CFG + 12'd9, chan_cfg_word(9, 1'b0), 32'hFFFF_FFFF, "cfg_error", "CHAN_CFG after clearing enable");
    expect_reg(REG_CFG_ERROR, 0, 32'hFFFF_FFFF, "cfg_error", "CFG_ERROR after clearing enable");
    check_chan_status(9, 0, "status");
  endtask

  // Enable in mid-multiframe, disable, reconfiguration and an MSI mismatch
  task automatic test_config();
    int nums [6]  = '{1, 2, 8, 16, 20, 24};
    int start [6] = '{1, 3, 3, 2, 2, 2};
    // MSIs of slot pairs 5 and 6 come in frames 5 and 7, of pairs 17 to 19 in frames 15 to 19
    set_msi_pairs('{0, 1, 5, 6, 2, 3, 4, 17, 18, 19});
    add_channel(1,  '{0, 1, 2}, 952, 1);
    add_channel(2,  '{10, 13, 16}, 800, 2);
    add_channel(8,  '{20, 27}, 500, 1);
    add_channel(12, '{30, 31, 32, 33}, 700, 3);
    add_channel(16, '{4, 6, 8}, 900, 2);
    add_channel(28, '{34, 37}, 600, 1);
    set_cm(8, 2, 501);
    setup_channel(1);
    setup_channel(2);
    setup_channel(8);
    setup_channel(12);
    write_slots(16);
    setup_channel(28);
    write_slot_cfg(38, 1'b0, 28, 38, 16'h5A5A);
    stream_start();

    // Channel 28 keeps its slots when it is disabled before its start
    wait_frame(0, 19);
    disable_channel(28);

    wait_frame(1, 1);
    enable_channel(16);
    check(gen_mf == 1 && gen_frame < 4, "bench", "channel 16 enabled after its JC");

    // Slots 30 to 33 move to two new channels
    wait_frame(1, 2);
    disable_channel(12);
    check_chan_status(12, 0, "disable");
    release_slots(12);
    add_channel(20, '{31, 33}, 600, 1);
    add_channel(24, '{30, 32}, 952, 1);
    setup_channel(20);
    setup_channel(24);
    check(gen_mf == 1 && gen_frame < 15, "bench", "new channels enabled after their JC");

    // Wrong MSI on the middle slot of channel 2
    wait_frame(1, 5);
    msi_override[13] = msi_of(2) ^ 16'h1010;
    wait_frame(1, 8);
    msi_override[13] = -1;

    // Enabled again after a disable, with an increment in the next JC
    wait_frame(1, 8);
    disable_channel(8);
    wait_frame(1, 9);
    enable_channel(8);
    check(gen_mf == 1 && gen_frame < 13, "bench", "channel 8 enabled after its JC");

    wait_frame(1, 10);
    expect_reg(REG_SLOT_STATUS + 12'd13, slot_status_word(1'b1, 1'b1, msi_of(2) ^ 16'h1010), 32'hFFFF_FFFF, "msi",
               "SLOT_STATUS 13 after a wrong MSI");
    expect_reg(REG_SLOT_STATUS + 12'd10, slot_status_word(1'b0, 1'b0, msi_of(2)), 32'hFFFF_FFFF, "msi", "SLOT_STATUS 10");
    check_chan_status(2, 1, "msi");
    check_chan_status(12, 0, "disable");

    // Wrong MSIs on both slots of the disabled channel 28, then slot 37 no longer used
    msi_override[34] = int'(msi_of(28) ^ 16'h2020);
    msi_override[37] = int'(msi_of(28) ^ 16'h0404);
    wait_frame(1, 19);
    expect_slot_status(34, 1'b1, 1'b1, msi_of(28) ^ 16'h2020, "msi_state", "SLOT_STATUS 34 of a disabled channel");
    expect_slot_status(37, 1'b1, 1'b1, msi_of(28) ^ 16'h0404, "msi_state", "SLOT_STATUS 37 of a disabled channel");
    write_slot_cfg(37, 1'b0, 28, 34, msi_of(28));
    expect_slot_status(37, 1'b1, 1'b1, msi_of(28) ^ 16'h0404, "msi_state", "SLOT_STATUS 37 right after it left use");
    msi_override[34] = -1;

    wait_frame(2, 0);
    wait_cycles(300);
    check_start_rate(16, "rate");
    check_start_rate(20, "rate");
    check_start_rate(24, "rate");
    check_chan_status(8, 1, "status");

    wait_frame(2, 8);
    expect_reg(REG_SLOT_STATUS + 12'd13, slot_status_word(1'b1, 1'b0, msi_of(2)), 32'hFFFF_FFFF, "msi",
               "SLOT_STATUS 13 after a matching MSI");
    reg_write(REG_SLOT_STATUS + 12'd13, 32'h0);
    expect_reg(REG_SLOT_STATUS + 12'd13, slot_status_word(1'b1, 1'b0, msi_of(2)), 32'hFFFF_FFFF, "msi", "alarm after writing 0");
    reg_write(REG_SLOT_STATUS + 12'd13, 32'h0000_0200);
    expect_reg(REG_SLOT_STATUS + 12'd13, slot_status_word(1'b0, 1'b0, msi_of(2)), 32'hFFFF_FFFF, "msi", "alarm after writing 1");
    expect_slot_status(38, 1'b0, 1'b0, 16'h8000, "msi_state", "SLOT_STATUS 38, not used, expecting another MSI");

    // Slot 34 matches again, and the wrong MSI of slot 37, now unused, clears its state
    wait_frame(2, 19);
    expect_slot_status(34, 1'b1, 1'b0, msi_of(28), "msi_state", "SLOT_STATUS 34 of a disabled channel after a matching MSI");
    expect_slot_status(37, 1'b1, 1'b0, msi_of(28) ^ 16'h0404, "msi_state", "SLOT_STATUS 37 after its next PSI byte");

    wait_frame(3, 0);
    wait_cycles(300);
    check_start_rate(2, "rate");
    check_start_rate(8, "rate");
    wait_frame(3, 4);
    foreach (nums[i]) begin
      check_running(nums[i], start[i], "config");
      check_events(nums[i], "events");
      check_chan_cm(nums[i], "cm");
    end
    check_events(12, "events");
    check_events(28, "events");
  endtask

  // Underflow from a gap in the input, then overflow from the long period it leaves, on every
  // channel, then an MSI mismatch on the channels of the upper slots
  task automatic test_squelch();
    int nums [$];
    int msi_frame [MAX_CHAN];
    int bank;
    int pair;
    add_channel(3, '{5}, 952, 1);
    add_channel(6, '{12, 18, 25}, 700, 2);
    add_channel(9, '{30, 31, 32, 33, 34, 35, 36}, 900, 3);
    nums = '{3, 6, 9};
    add_spread_channels(nums, 9, 1);
    // From frame 3 of mf 3 the MFAS is 20 and counts on, so the MSI of slot pair p from 9 to 14
    // comes in frame 2p - 14, early enough for the reads that follow each
    mfas_mode  = 2;
    mfas_mf    = 3;
    mfas_frame = 3;
    mfas_shift = 15;
    setup_staggered(nums);

    wait_frame(1, 3);
    foreach (nums[i]) begin
      check_running(nums[i], 1, "squelch");
      chk_tolerant[nums[i]] = 1'b1;
      chk_lo[nums[i]]       = 2;
      chk_hi[nums[i]]       = 3;
      chans[nums[i]].expect_underflow = 1;
      chans[nums[i]].expect_overflow  = 1;
    end
    forced_gap = 2000;
    wait_cycles(2100);
    foreach (nums[i]) begin
      check_chan_status(nums[i], 1, "underflow");
      expect_reg(REG_CHAN_EVENTS + 12'(nums[i]), 32'h0000_0100, 32'hFFFF_FFFF, "underflow",
                 $sformatf("events of channel %0d after the gap", nums[i]));
    end
    check(gen_mf == 1, "bench", "underflow read-out ran into the next multiframe");

    wait_frame(2, 10);
    foreach (nums[i]) begin
      check_chan_status(nums[i], 1, "overflow");
      expect_reg(REG_CHAN_EVENTS + 12'(nums[i]), 32'h0000_0101, 32'hFFFF_FFFF, "overflow",
                 $sformatf("events of channel %0d in the multiframe after the gap", nums[i]));
    end
    check(gen_mf == 2, "bench", "overflow read-out ran into the next multiframe");

    // A wrong MSI on the lowest slot of each channel in pairs 9 to 14
    wait_frame(3, 2);
    foreach (nums[i]) begin
      chk_tolerant[nums[i]] = 1'b0;
      msi_frame[nums[i]] = -1;
      foreach (chans[nums[i]].slots[k]) begin
        pair = chans[nums[i]].slots[k] / 2;
        if (msi_frame[nums[i]] < 0 && pair >= 9 && pair <= 14) begin
          msi_frame[nums[i]] = 2 * pair - 14;
          msi_override[chans[nums[i]].slots[k]] = msi_of(nums[i]) ^ 16'h8181;
        end
      end
    end
    nums.sort() with (msi_frame[item]);
    foreach (nums[i])
      check_running(nums[i], 3, "recovery");
    foreach (nums[i]) begin
      if (msi_frame[nums[i]] < 0) begin
        check_chan_status(nums[i], 3, "recovery");
      end else begin
        wait_frame(3, msi_frame[nums[i]] + 1);
        check_chan_status(nums[i], 1, "msi");
      end
      check_events(nums[i], "events");
    end
    check(gen_mf == 3, "bench", "MSI read-out ran into the next multiframe");

    // Every single-slot channel seen on word 1 behind a word from each other bank
    foreach (nums[i]) begin
      if (chans[nums[i]].ts != 1)
        continue;
      bank = chans[nums[i]].slots[0] % 4;
      for (int b = 0; b < 4; b++)
        if (b != bank)
          check(pair_seen[b][nums[i]], "pairs", $sformatf("channel %0d (bank %0d) never on word 1 behind bank %0d",
                                                          nums[i], bank, b));
    end
  endtask

  // Payload words of one lane sent so far in the stream's multiframe
  function automatic int payload_sent();
    return gen_frame * FRAME_WORDS + gen_row * PAYLOAD_WORDS + (gen_word > 0 ? gen_word - 1 : 0);
  endfunction

  task automatic wait_payload(int mf, int words);
    while (gen_mf < mf || (gen_mf == mf && payload_sent() < words))
      @(negedge core_clk);
  endtask

  // The channels stay below the start level in their first multiframe, and a KP of 15 turns the
  // fill error at the next start into a rate of zero, so they never read. Each data round then
  // adds exactly ts words, so one round meets a fill of 11 x ts and must fit, and the next must
  // overflow. The slots of the wider channels lie in different slot pairs, so the words of a
  // round arrive in different cycles.
  task automatic test_fill_limit();
    int          nums [4] = '{3, 18, 27, 9};
    int          first_cm;
    int          next_cm;
    int          base;
    int          rounds [$];
    int          fit_round;
    int          over_round;
    longint      error;
    longint      rate;
    logic [31:0] data;
    odtu_chan    ch;
    first_cm = 5;
    next_cm  = 10;
    add_channel(3,  '{0, 2}, first_cm, 0);
    add_channel(18, '{4, 10, 17}, first_cm, 0);
    add_channel(27, '{21, 26, 31, 36}, first_cm, 0);
    add_channel(9,  '{39}, first_cm, 0);
    loop_cfg = 32'h0000_040F;
    reg_write(REG_LOOP_CFG, loop_cfg);
    foreach (nums[i])
      setup_channel(nums[i]);
    stream_start();
    base = gen_mf;
    foreach (nums[i])
      set_cm(nums[i], base + 2, next_cm);

    // Round k of the second multiframe meets a fill of (first_cm + k) x ts
    for (int r = 0; r < ROUNDS; r++)
      if (is_data_round(r, next_cm))
        rounds.push_back(r);
    fit_round  = rounds[11 - first_cm];
    over_round = rounds[12 - first_cm];

    // Still filling at the second start, so the rate is clamped to zero
    wait_frame(base + 2, 0);
    wait_cycles(300);
    foreach (nums[i]) begin
      ch = chans[nums[i]];
      error = longint'(first_cm - 6) * ch.ts;
      rate  = feed_forward(ch.cm_use, ch.ts, ch.sink.cnd, last_period) + error * (longint'(1) << loop_cfg[11:8])
              + error * (longint'(1) << loop_cfg[3:0]);
      if (rate < 0)
        rate = 0;
      if (rate > (longint'(1) << 25) - 1)
        rate = (longint'(1) << 25) - 1;
      reg_read(REG_CHAN_RATE + 12'(nums[i]), data);
      check(longint'(data[24:0]) == rate, "fill_limit",
            $sformatf("channel %0d rate %0d, expected %0d", nums[i], data[24:0], rate));
      reg_read(REG_CHAN_STATUS + 12'(nums[i]), data);
      check(data[2:0] == 3'b110 && int'(data[24:16]) == first_cm * ch.ts, "fill_limit",
            $sformatf("channel %0d status %h at the second start, expected filling with %0d words", nums[i], data,
                      first_cm * ch.ts));
    end
    check(payload_sent() < 20 * rounds[0], "bench", "rate read-out ran into the first data round");

    // The round that meets 11 x ts is written whole
    wait_payload(base + 2, 20 * (fit_round + 1));
    foreach (nums[i]) begin
      reg_read(REG_CHAN_STATUS + 12'(nums[i]), data);
      check(data[2:0] == 3'b111 && int'(data[24:16]) == 12 * chans[nums[i]].ts, "fill_limit",
            $sformatf("channel %0d status %h after round %0d, expected running with %0d words", nums[i], data,
                      fit_round, 12 * chans[nums[i]].ts));
    end
    check(gen_mf == base + 2 && payload_sent() < 20 * over_round, "bench", "fill read-out ran into the next data round");

    // The next one overflows
    wait_payload(base + 2, 20 * (over_round + 1));
    foreach (nums[i]) begin
      chans[nums[i]].expect_overflow++;
      squelch(nums[i]);
    end
    foreach (nums[i]) begin
      check_chan_status(nums[i], 1, "overflow");
      check_events(nums[i], "overflow");
    end
    check(gen_mf == base + 2, "bench", "overflow read-out ran into the next multiframe");
  endtask

  // Channels 31 and 0 underflow once in every multiframe: soon after each multiframe start,
  // when both have started again, the stream stops for SATURATION_GAP cycles and they read
  // their FIFOs dry. Every multiframe has the gap, so T stays at 20,120 cycles and the start
  // rate meets the input, and neither channel fills up before the gap. CHAN_EVENTS is only
  // read until the underflow count has held at 255 for three events, then written once, after
  // which it must count from 0 again.
  localparam int SATURATION_GAP    = 1000;
  localparam int SATURATION_EVENTS = 258;

  task automatic test_event_saturation();
    int nums [$];
    int base;
    int mf;
    nums = '{31, 0};
    add_channel(31, '{38}, 952, 0);
    add_channel(0, '{3, 16, 29}, 700, 0);
    watchdog_us = int'(($realtime + (SATURATION_EVENTS + 8) * (MF_VALID + SATURATION_GAP) * period_ns) / 1000.0);

    // The first multiframe has its gap too, so the first T measured is the one that follows
    setup_staggered(nums);
    base = gen_mf;
    forced_gap = SATURATION_GAP;

    for (int n = 1; n <= SATURATION_EVENTS + 2; n++) begin
      // Started again at the multiframe start
      mf = base + n;
      wait_frame(mf, 0);
      wait_cycles(300);
      foreach (nums[i]) begin
        check_running(nums[i], mf, "event_saturation");
        check_start_rate(nums[i], "event_saturation");
      end
      check(gen_mf == mf && gen_frame == 0, "bench", "rate read-out ran into frame 1");

      // Run dry in the gap
      forced_gap = SATURATION_GAP;
      while (forced_gap > 0)
        @(negedge core_clk);
      foreach (nums[i]) begin
        chans[nums[i]].expect_underflow++;
        squelch(nums[i]);
      end
      foreach (nums[i]) begin
        check_chan_status(nums[i], 1, "event_saturation");
        check_events(nums[i], "event_saturation");
      end

      // One write clears the counts
      if (n == SATURATION_EVENTS)
        foreach (nums[i]) begin
          clear_chan_events(nums[i]);
          check_events(nums[i], "event_saturation");
        end
    end
    check_model_end("event_saturation", 1'b0);
  endtask

  // Channel 6 is disabled and enabled again in a pause after its JC, and channel 21 in a pause
  // after the last payload word of a multiframe, that is after round 951, whose Cm and
  // synchronized flag apply to the next multiframe. Each comes back with its GMP sink
  // unsynchronized, so neither may start at the next multiframe start, and each starts at the
  // one after, once its JC has come in. Every multiframe holds one pause, so that T stays the
  // same, and the Cm are low enough that a running channel keeps words through a pause.
  // The pauses are longer than the input's spread of gaps allows, because the second of two
  // ring writes, sent after the first one's response, reaches the core over 90 cycles later.
  localparam int REENABLE_PAUSE = 400;

  // Waits until the pause before frame `frame` of multiframe `mf` has begun
  task automatic wait_pause(int mf, int frame);
    while (pause_at[mf % MAX_MF][frame])
      @(negedge core_clk);
    check(gen_mf == mf && gen_frame == frame && forced_gap > 0, "bench",
          $sformatf("pause before frame %0d of mf %0d missed", frame, mf));
  endtask

  task automatic test_reenable_gap();
    int     nums [$];
    int     base;
    longint disabled_at;
    nums = '{21, 6};
    add_channel(21, '{9, 12}, 80, 3);
    add_channel(6, '{16}, 96, 1);
    setup_staggered(nums);
    base = gen_mf;
    check(gen_frame < 10, "bench", "set-up ran into the first pause");

    // One pause in each multiframe, the one that ends multiframe base + 2 after its last word
    pause_cycles = REENABLE_PAUSE;
    pause_at[base % MAX_MF][10]       = 1'b1;
    pause_at[(base + 1) % MAX_MF][10] = 1'b1;
    pause_at[(base + 3) % MAX_MF][0]  = 1'b1;
    for (int m = base + 3; m <= base + 5; m++)
      pause_at[m % MAX_MF][10] = 1'b1;

    // Both start
    wait_frame(base + 1, 0);
    wait_cycles(300);
    foreach (nums[i])
      check_start_rate(nums[i], "reenable_gap");

    // Channel 6 after its JC
    wait_pause(base + 1, 10);
    disable_channel(6);
    check_chan_status(6, 0, "reenable_gap");
    enable_channel(6);
    check(forced_gap > 0, "bench", "pause ended before channel 6 was enabled again");
    check_chan_model(6, "reenable_gap");

    wait_frame(base + 2, 0);
    wait_cycles(300);
    check_chan_model(6, "reenable_gap");
    check_running(21, base + 1, "reenable_gap");

    // Channel 21 after round 951
    wait_pause(base + 3, 0);
    disable_channel(21);
    disabled_at = cycle;
    enable_channel(21);
    check(forced_gap > 0, "bench", "pause ended before channel 21 was enabled again");
    $display("NOTE reenable_gap: channel 21 enabled %0d cycles after its disable, in a pause of %0d cycles",
             cycle - disabled_at, REENABLE_PAUSE);

    wait_cycles(forced_gap + 300);
    check_chan_model(21, "reenable_gap");
    check_start_rate(6, "reenable_gap");

    wait_frame(base + 4, 0);
    wait_cycles(300);
    check_start_rate(21, "reenable_gap");
    check(gen_mf == base + 4 && gen_frame == 0, "bench", "rate read-out ran into frame 1");

    wait_frame(base + 4, 3);
    check_running(21, base + 4, "reenable_gap");
    check_running(6, base + 3, "reenable_gap");
    check_model_end("reenable_gap", 1'b0);
  endtask

  // Twelve channels, most of them on channel numbers from 16 and slots from 16 up, whose Cm
  // moves in every multiframe by each row of the change table but the last, sent clean, with
  // a bad CRC-6 and with either octet broken, and with CRC-9 failures between small steps. KP and KI change in every multiframe and the input
  // density steps, so the loop runs on a fill error. Four channels stop on their own and start
  // again while the channel 16 apart runs on: two on a wrong MSI (one of them still filling), one
  // on octets that disagree and one still filling on a lost synchronization.
  task automatic test_loop();
    int nums [12]  = '{4, 9, 12, 15, 17, 20, 21, 25, 28, 30, 31, 23};
    int cms [12]   = '{901, 777, 650, 503, 833, 611, 945, 700, 459, 380, 905, 4};
    int steps [12] = '{1, 1, 2, 5, 3, 0, 1, 1, 1, 5, 2, 1};
    int kps [3]    = '{10, 7, 5};
    int kis [3]    = '{5, 9, 2};
    int gaps [4]   = '{0, 20, 0, 35};
    int changes [5] = '{CHANGE_NONE, CHANGE_INC1, CHANGE_DEC1, CHANGE_INC2, CHANGE_DEC2};
    int errors [4]  = '{JC_CLEAN, JC_CRC6_BIT, JC_JC1_BIT, JC_JC2_BIT};
    bit sent [20];
    int base;
    int combo;
    int cm_next;
    add_channel(4,  '{3}, cms[0], steps[0]);
    add_channel(9,  '{5, 16}, cms[1], steps[1]);
    add_channel(12, '{0, 1}, cms[2], steps[2]);
    add_channel(15, '{10, 11, 13}, cms[3], steps[3]);
    add_channel(17, '{18, 19}, cms[4], steps[4]);
    add_channel(20, '{33}, cms[5], steps[5]);
    add_channel(21, '{24, 29, 34}, cms[6], steps[6]);
    add_channel(25, '{22, 27}, cms[7], steps[7]);
    add_channel(28, '{37}, cms[8], steps[8]);
    add_channel(30, '{25, 26, 28}, cms[9], steps[9]);
    add_channel(31, '{36, 38, 39}, cms[10], steps[10]);
    add_channel(23, '{30}, cms[11], steps[11]);
    // MSI of slot 0 in frame 1, of slot 33 in frame 17
    set_msi_pairs('{0, 1, 2, 5, 6, 9, 11, 12, 16, 18});
    valid_mode = VALID_SPREAD;
    gap_junk   = 1'b1;
    foreach (nums[i])
      setup_channel(nums[i]);
    stream_start();
    base = gen_mf;
    foreach (gaps[k])
      mf_gaps[(base + k) % MAX_MF] = gaps[k];

    // Each of the twenty patterns in every multiframe's JC somewhere
    for (int m = 1; m <= 3; m++) begin
      for (int i = 0; i < 11; i++) begin
        combo   = (i + 7 * (m - 1)) % 20;
        cm_next = chans[nums[i]].cm_src[(base + m) % MAX_MF] + change_delta(changes[combo % 5]);
        set_cm(nums[i], base + m + 1, cm_next);
        chans[nums[i]].jc_error[(base + m) % MAX_MF] = errors[combo / 5];
        if (!(nums[i] == 25 && m < 3))
          sent[combo] = 1'b1;
      end
    end
    foreach (sent[k])
      check(sent[k], "bench", $sformatf("pattern %0d of the table never sent", k));
    // Octets that disagree, then a new value that synchronizes again
    chans[25].jc_error[(base + 1) % MAX_MF]   = JC_SPLIT;
    chans[25].change_src[(base + 2) % MAX_MF] = CHANGE_NEW;
    chans[25].jc_error[(base + 2) % MAX_MF]   = JC_CLEAN;
    // Lost while filling, found again with no change
    chans[23].jc_error[(base + 1) % MAX_MF] = JC_BOTH_BITS;
    // A CRC-9 failure leaves no CnD in the multiframe after it, though the step over both
    // multiframes is below 2 x ts
    chans[9].sigma_bad[(base + 1) % MAX_MF]  = 1'b1;
    chans[21].sigma_bad[(base + 2) % MAX_MF] = 1'b1;
    chans[31].sigma_bad[(base + 2) % MAX_MF] = 1'b1;

    // Wrong MSI on slot 0 as channel 12 fills
    wait_frame(base, 19);
    msi_override[0] = msi_of(12) ^ 16'h2424;
    wait_frame(base + 1, 0);
    wait_cycles(300);
    foreach (nums[i])
      check_start_rate(nums[i], "rate");
    wait_frame(base + 1, 2);
    msi_override[0] = -1;

    for (int m = base + 1; m <= base + 4; m++) begin
      if (m > base + 1) begin
        wait_frame(m, 0);
        wait_cycles(300);
        check_loop_rates("loop");
        foreach (nums[i])
          if (start_rate_mf[nums[i]] == m)
            check_start_rate(nums[i], "rate");
        foreach (nums[i])
          check_chan_model(nums[i], "loop_regs");
      end
      if (m < base + 4) begin
        wait_frame(m, 10);
        loop_cfg = {20'b0, 4'(kis[m - base - 1]), 4'b0, 4'(kps[m - base - 1])};
        reg_write(REG_LOOP_CFG, loop_cfg);
      end
      // Wrong MSI on slot 33 of channel 20 as it runs
      if (m == base + 1) begin
        wait_frame(m, 15);
        msi_override[33] = msi_of(20) ^ 16'h0101;
        wait_frame(m, 18);
        msi_override[33] = -1;
      end
    end

    check(loop_checks >= 20 && loop_errors_seen >= 5, "bench",
          $sformatf("%0d rate checks, %0d on a fill error", loop_checks, loop_errors_seen));
    $display("NOTE loop: %0d rate checks, %0d with a fill error, integrator up to %0d", loop_checks, loop_errors_seen,
             loop_integ_max);
    foreach (nums[i])
      if (nums[i] != 23)
        check_running(nums[i], chk_restart_mf[nums[i]], "loop_run");
    check(chk_restarts[20] == 2 && chk_restarts[25] == 2 && chk_restarts[12] == 2 && chk_restarts[4] == 1
          && chk_restarts[9] == 1 && chk_restarts[28] == 1, "loop_run",
          $sformatf("starts: channel 20 %0d, 25 %0d, 12 %0d, 4 %0d, 9 %0d, 28 %0d", chk_restarts[20], chk_restarts[25],
                    chk_restarts[12], chk_restarts[4], chk_restarts[9], chk_restarts[28]));
    check_model_end("loop_end", 1'b1);
  endtask

  // Every channel on its own slots, started and then stopped by a wrong MSI on each slot, with
  // CRC errors, an ignored write and an alignment loss, so that nearly every register holds a
  // value. A core reset with the stream held must bring every register back to its reset value.
  task automatic test_reset_values();
    int          nums [$];
    int          slot;
    int          base;
    logic [31:0] data;
    slot = 0;
    for (int c = 0; c < n_chan && slot < N_SLOT; c++) begin
      if (c < N_SLOT - n_chan)
        add_channel(c, '{slot, slot + 1}, 300 + (19 * c) % 640, 1 + c % 3);
      else
        add_channel(c, '{slot}, 300 + (19 * c) % 640, c % 2);
      slot += chans[c].ts;
      nums.push_back(c);
    end
    mfas_mode = 1;
    loop_cfg = 32'h0000_0A05;
    reg_write(REG_LOOP_CFG, loop_cfg);
    setup_staggered(nums);
    base = gen_mf;
    foreach (nums[i]) begin
      if (nums[i] % 4 == 1)
        chans[nums[i]].jc_error[(base + 1) % MAX_MF] = JC_CRC6_BIT;
      if (nums[i] % 4 == 2)
        chans[nums[i]].jc_error[(base + 1) % MAX_MF] = JC_PARITY_BIT;
    end

    // Table writes of enabled channels are ignored. The writes go in while the channels wait
    // for their start and the reads once they run, so that both fit at 40 channels.
    for (int s = 0; s < N_SLOT; s++)
      reg_write(REG_SLOT_CFG + 12'(s), slot_cfg_word(1'b1, 16'hA5A5, s, (cfg_slot_chan[s] + 1) % n_chan));
    foreach (nums[i])
      reg_write(REG_CHAN_CFG + 12'(nums[i]), chan_cfg_word(nums[i], 1'b1) ^ 32'h0001_0101);
    expect_reg(REG_CFG_ERROR, 1, 32'hFFFF_FFFF, "cfg_error", "CFG_ERROR after table writes");
    check(gen_mf == base, "bench", "table writes ran into the channels' start");

    wait_frame(base + 1, 0);
    for (int s = 0; s < N_SLOT; s++)
      msi_override[s] = msi_of(src_chan[s]) ^ 16'h0808;
    wait_cycles(300);
    foreach (nums[i])
      check_start_rate(nums[i], "rate");
    for (int s = 0; s < N_SLOT; s++)
      expect_reg(REG_SLOT_CFG + 12'(s), slot_cfg_word(1'b1, cfg_slot_msi[s], cfg_slot_next[s], cfg_slot_chan[s]),
                 32'hFFFF_FFFF, "cfg_error", $sformatf("SLOT_CFG %0d after an ignored write", s));
    foreach (nums[i])
      expect_reg(REG_CHAN_CFG + 12'(nums[i]), chan_cfg_word(nums[i], 1'b1), 32'hFFFF_FFFF, "cfg_error",
                 $sformatf("CHAN_CFG %0d after an ignored write", nums[i]));
    check(gen_mf == base + 1 && gen_frame < 19, "bench", "table writes ran into the last frame");
    inj_omfi_mf    = base + 1;
    inj_omfi_frame = 19;
    inj_omfi_lane  = 1;
    wait_frame(base + 2, 0);
    gen_on = 1'b0;
    core_reset(20);
    wait_cycles(40);
    expect_reg(REG_ID, ID_BASE + 32'(n_chan), 32'hFFFF_FFFF, "reset_values", "ID");
    expect_reg(REG_GLOBAL_STATUS, 0, 32'hFFFF_FFFF, "reset_values", "GLOBAL_STATUS");
    expect_reg(REG_ALIGN_LOSS, 0, 32'hFFFF_FFFF, "reset_values", "ALIGN_LOSS");
    expect_reg(REG_LOOP_CFG, LOOP_CFG_RESET, 32'hFFFF_FFFF, "reset_values", "LOOP_CFG");
    expect_reg(REG_CFG_ERROR, 0, 32'hFFFF_FFFF, "reset_values", "CFG_ERROR");
    for (int s = 0; s < N_SLOT; s++)
      for (int r = 0; r < 4; r++)
        expect_reg(REG_SLOT_CFG + 12'(64 * r + s), 0, 32'hFFFF_FFFF, "reset_values",
                   $sformatf("slot register 0x%03h", REG_SLOT_CFG + 12'(64 * r + s)));
    for (int c = 0; c < n_chan; c++)
      for (int r = 0; r < 7; r++)
        expect_reg(REG_CHAN_CFG + 12'(64 * r + c), 0, 32'hFFFF_FFFF, "reset_values",
                   $sformatf("channel register 0x%03h", REG_CHAN_CFG + 12'(64 * r + c)));
  endtask

  // A reset pulse on either side swept in steps below a core cycle across the moment at which
  // the node opens a write, so that the request toggle flips as the reset begins. A core reset
  // may drop the write, and then it is answered as not ready and leaves no trace. A ring reset
  // may drop it or let it through once, never twice: the write enables an empty channel, and a
  // second one would be ignored and set CFG_ERROR.
  task automatic test_reset_toggle();
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] first_data;
    int          first_status;
    int          status;
    int          tries;
    int          done;
    int          chan;
    done = 0;
    for (int step = 0; step < 40; step++) begin
      value = {20'b0, 4'(step % 8), 4'b0, 4'(step)};
      reg_write(REG_LOOP_CFG, value);
      repeat (2) @(negedge ring_clk);
      fork
        ring_access(1'b1, REG_LOOP_CFG, value ^ 32'h0000_0800, first_status, first_data);
        begin
          repeat (6) @(posedge ring_clk);
          #(step * period_ns / 2.0 + 0.05);
          core_pulse(0.1);
        end
      join
      reg_access(1'b0, REG_LOOP_CFG, '0, status, data, tries);
      if (first_status == RING_NOT_READY)
        check(status == RING_DONE && data == LOOP_CFG_RESET, "reset_toggle",
              $sformatf("core reset at step %0d: write answered not ready, LOOP_CFG %h", step, data));
      else
        check(first_status == RING_DONE && status == RING_DONE && (data == (value ^ 32'h0000_0800) || data == LOOP_CFG_RESET),
              "reset_toggle", $sformatf("core reset at step %0d: write answered %0d, LOOP_CFG %h", step, first_status, data));
      repeat (20) @(negedge ring_clk);
      check(ring_rx_q.size() == 0, "reset_toggle", $sformatf("core reset at step %0d: a second response", step));
      ring_rx_q.delete();
      ring_rx_time.delete();
      done += first_status == RING_DONE;
    end
    $display("NOTE core resets across a write: %0d of 40 writes answered done", done);

    done = 0;
    for (int step = 0; step < 28; step++) begin
      chan = step % n_chan;
      reg_write(REG_CHAN_CFG + 12'(chan), 32'h0);
      repeat (2) @(negedge ring_clk);
      fork
        ring_send(ring_request(1'b1, 0, REG_CHAN_CFG + 12'(chan), 32'h8000_0000));
        begin
          repeat (6 + step / 4) @(posedge ring_clk);
          #((step % 4) * period_ns / 4.0 + 0.05);
          ring_pulse(0.25);
        end
      join
      repeat (3) @(posedge ring_clk);
      repeat (30) @(negedge ring_clk);
      ring_rx_q.delete();
      ring_rx_time.delete();
      reg_read(REG_CHAN_CFG + 12'(chan), data);
      check(data == 32'h8000_0000 || data == 32'h0, "reset_toggle",
            $sformatf("ring reset at step %0d: CHAN_CFG %0d reads %h", step, chan, data));
      done += data != 0;
      if (data == 0)
        reg_write(REG_CHAN_CFG + 12'(chan), 32'h8000_0000);
      expect_reg(REG_CFG_ERROR, 0, 32'hFFFF_FFFF, "reset_toggle",
                 $sformatf("CFG_ERROR after a ring reset at step %0d", step));
      reg_write(REG_CFG_ERROR, 1);
    end
    $display("NOTE ring resets across a write: %0d of 28 writes taken", done);
  endtask

  // Every channel enabled with no slots (ts = 0) before the slice is aligned stays waiting
  task automatic test_empty_channel();
    for (int c = 0; c < n_chan; c++)
      reg_write(REG_CHAN_CFG + 12'(c), 32'h8000_0000);
    for (int c = 0; c < n_chan; c++)
      expect_reg(REG_CHAN_STATUS + 12'(c), 32'h0000_0001, 32'hFFFF_FFFF, "empty_channel",
                 $sformatf("CHAN_STATUS %0d with ts = 0", c));
    expect_reg(REG_CFG_ERROR, 0, 32'hFFFF_FFFF, "empty_channel", "CFG_ERROR");
  endtask

  // Loss of alignment on an OMFI error and recovery two multiframes later, with every channel
  // set up and every status register read while the slice is out of alignment
  task automatic test_align();
    int nums [$];
    int order [$];
    int slots [$];
    add_channel(4, '{2, 3, 20, 21}, 952, 1);
    add_channel(7, '{38}, 476, 1);
    nums = '{4, 7};
    add_spread_channels(nums, 8, 5);
    // Channel 26 sends a change in every JC, so it never synchronizes
    if (chans[26] != null)
      for (int m = 0; m < MAX_MF; m++)
        chans[26].cm_src[m] = 600 + m % 2;
    setup_staggered(nums);

    inj_omfi_mf    = 1;
    inj_omfi_frame = 2;
    inj_omfi_lane  = 1;
    regain_mf      = 4;
    wait_frame(1, 0);
    wait_cycles(300);
    foreach (nums[i])
      if (start_rate_mf[nums[i]] == 1)
        check_start_rate(nums[i], "rate");
    check(start_rate_mf[4] == 1 && start_rate_mf[7] == 1, "align", "channels 4 and 7 did not start in mf 1");
    wait_frame(1, 3);
    expect_reg(REG_ALIGN_LOSS, 1, 32'hFFFF_FFFF, "align", "ALIGN_LOSS after an OMFI error");
    check_global("align");
    foreach (nums[i]) begin
      if (nums[i] == 4 || nums[i] == 7)
        check_chan_status(nums[i], 1, "align");
      // Regained at the start of mf 4; whether a period must be measured again first is open
      chk_fixed[nums[i]] = 1'b1;
      chk_lo[nums[i]]    = 4;
      chk_hi[nums[i]]    = 5;
    end

    // Status of every channel and slot while waiting
    wait_frame(2, 0);
    order = nums;
    sort_chans_ahead(order);
    foreach (order[i])
      check_chan_model(order[i], "chan_status");
    slots_ahead(slots, 1'b0);
    foreach (slots[i])
      check_slot_model(slots[i], "slot_status");
    check(gen_mf < 4, "bench", "status sweep ran into mf 4");

    wait_frame(3, 10);
    check_global("align");
    wait_frame(4, 2);
    check_global("align");
    wait_frame(5, 5);
    foreach (nums[i]) begin
      if (nums[i] == 26)
        continue;
      check(chk_restart_mf[nums[i]] == 4 || chk_restart_mf[nums[i]] == 5, "recovery",
            $sformatf("channel %0d restarted in mf %0d", nums[i], chk_restart_mf[nums[i]]));
      check_running(nums[i], chk_restart_mf[nums[i]], "recovery");
    end
    foreach (nums[i]) begin
      if (nums[i] != 4 && nums[i] != 7)
        continue;
      $display("NOTE channel %0d restarted in mf %0d after alignment came back in mf 4", nums[i], chk_restart_mf[nums[i]]);
      check_chan_status(nums[i], 3, "recovery");
      check_events(nums[i], "events");
    end
    check_chan_model(26, "chan_status");
    expect_reg(REG_ALIGN_LOSS, 1, 32'hFFFF_FFFF, "align", "ALIGN_LOSS at the end");
  endtask

  // Core reset alone in traffic, one-cycle core resets, then a clean restart
  task automatic test_core_reset();
    int          nums [3] = '{1, 13, 30};
    int          status;
    int          tries;
    int          mf;
    realtime     release_time;
    logic [31:0] data;
    add_channel(1,  '{14, 15}, 952, 1);
    add_channel(13, '{10}, 300, 1);
    add_channel(30, '{17, 22, 39}, 700, 2);
    foreach (nums[i])
      setup_channel(nums[i]);
    reg_write(REG_LOOP_CFG, 32'h0000_0507);
    stream_start();

    wait_frame(1, 4);
    foreach (nums[i])
      check_running(nums[i], 1, "before_reset");

    // Long reset in traffic, a request inside it and one whose last byte meets the release
    fork
      core_reset(400);
      begin
        repeat (4) @(negedge ring_clk);
        ring_access(1'b0, REG_ID, '0, status, data);
        check(status == RING_NOT_READY, "core_reset", $sformatf("request during core reset got status %0d", status));
        while (core_rst_n == 1'b0 && cycle < reset_cycle + 400 - 30)
          @(negedge ring_clk);
        reg_access(1'b0, REG_LOOP_CFG, '0, status, data, tries);
        check(status == RING_DONE && data == LOOP_CFG_RESET, "core_reset",
              $sformatf("LOOP_CFG %h status %0d after %0d tries", data, status, tries));
        $display("NOTE access at the end of the long core reset took %0d tries", tries);
      end
    join
    expect_reg(REG_CHAN_CFG + 12'd1, 0, 32'hFFFF_FFFF, "core_reset", "CHAN_CFG 1");
    expect_reg(REG_SLOT_CFG + 12'd39, 0, 32'hFFFF_FFFF, "core_reset", "SLOT_CFG 39");
    expect_reg(REG_CHAN_RATE + 12'd30, 0, 32'hFFFF_FFFF, "core_reset", "CHAN_RATE 30");
    expect_reg(REG_CHAN_STATUS + 12'd30, 0, 32'hFFFF_FFFF, "core_reset", "CHAN_STATUS 30");
    check_global("core_reset");

    // One-cycle resets at several phases against ring_clk, each meeting a read or a write as it
    // arrives. Phases 10 and 11 start at a set phase of core_clk, so that the request toggle
    // reaches the core in the first two cycles after the reset.
    for (int k = 0; k < 12; k++) begin
      logic [31:0] value;
      logic [31:0] first_data;
      int          first_status;
      value = 32'h0000_0100 | 32'(k);
      reg_write(REG_LOOP_CFG, value);
      if (k < 10) begin
        repeat (6) @(negedge ring_clk);
      end else begin
        repeat (2) @(negedge ring_clk);
        while (int'($floor($realtime / period_ns * 4.0)) % 4 != 2 * (k - 10))
          @(negedge ring_clk);
      end
      fork
        ring_access(k < 8 ? 1'b0 : 1'b1, REG_LOOP_CFG, value ^ 32'h0000_0800, first_status, first_data);
        begin
          repeat (k < 10 ? 5 + k % 4 : 7) @(negedge ring_clk);
          repeat (k < 10 ? k : k - 3) @(posedge core_clk);
          core_reset(1);
        end
      join
      if (k < 8) begin
        check(first_status == RING_NOT_READY || (first_status == RING_DONE && (first_data == value ||
              first_data == LOOP_CFG_RESET)), "short_reset",
              $sformatf("phase %0d: read across a one-cycle reset gave status %0d data %h", k, first_status, first_data));
        reg_access(1'b0, REG_LOOP_CFG, '0, status, data, tries);
        check(status == RING_DONE && data == LOOP_CFG_RESET, "short_reset",
              $sformatf("phase %0d: LOOP_CFG %h after a one-cycle reset (%0d tries)", k, data, tries));
      end else if (first_status == RING_NOT_READY) begin
        reg_access(1'b0, REG_LOOP_CFG, '0, status, data, tries);
        check(status == RING_DONE && data == LOOP_CFG_RESET, "short_reset",
              $sformatf("phase %0d: LOOP_CFG %h after a write answered not ready", k, data));
        reg_write(REG_LOOP_CFG, value ^ 32'h0000_0800);
        expect_reg(REG_LOOP_CFG, value ^ 32'h0000_0800, 32'hFFFF_FFFF, "short_reset", "LOOP_CFG after a repeated write");
      end else begin
        reg_read(REG_LOOP_CFG, data);
        check(first_status == RING_DONE && (data == (value ^ 32'h0000_0800) || data == LOOP_CFG_RESET), "short_reset",
              $sformatf("open write ended with status %0d, LOOP_CFG %h", first_status, data));
      end
      $display("NOTE phase %0d: %s across a one-cycle reset ended with status %0d", k, k < 8 ? "read" : "write",
               first_status);
    end

    // Reset with the stream held, which restarts in the fourth cycle after release
    gen_on = 1'b0;
    @(negedge core_clk);
    core_rst_n = 1'b0;
    core_reset_model();
    wait_cycles(20);
    core_rst_n = 1'b1;
    release_time = $realtime;
    core_reset_settle = 2;
    // Set between the third posedge and the next negedge, so the first word is sampled on the fourth posedge
    repeat (3) @(posedge core_clk);
    stream_restart();
    mf = gen_mf;
    gen_on = 1'b1;
    $display("NOTE core_rst_n released at %0t, rx_somf of mf %0d sampled on the fourth posedge after", release_time, mf);
    foreach (nums[i])
      setup_channel(nums[i]);
    check(gen_mf == mf && gen_frame < 5, "bench", "configuration ran into the JC frames");
    expect_reg(REG_ALIGN_LOSS, 0, 32'hFFFF_FFFF, "core_reset", "ALIGN_LOSS after acquisition");

    wait_frame(mf + 1, 0);
    wait_cycles(300);
    foreach (nums[i])
      check_start_rate(nums[i], "rate");
    wait_frame(mf + 1, 6);
    foreach (nums[i]) begin
      check_running(nums[i], mf + 1, "after_reset");
      check_events(nums[i], "events");
    end

    // rx_somf on frame 7
    inj_somf_mf    = mf + 1;
    inj_somf_frame = 7;
    wait_frame(mf + 1, 8);
    expect_reg(REG_ALIGN_LOSS, 1, 32'hFFFF_FFFF, "align", "ALIGN_LOSS after rx_somf on frame 7");
    check_global("align");
    check_chan_status(30, 1, "align");
    check_events(30, "align");

    // Test mode passes the core reset pin straight through, to the ring side as well
    scan_mode = 1'b1;
    repeat (4) @(negedge ring_clk);
    reg_access(1'b1, REG_LOOP_CFG, 32'h0000_0203, status, data, tries);
    check(status == RING_DONE && tries == 1, "scan_reset",
          $sformatf("write in test mode out of reset: status %0d after %0d tries", status, tries));
    @(negedge core_clk);
    core_rst_n = 1'b0;
    core_reset_model();
    ring_access(1'b0, REG_LOOP_CFG, '0, status, data);
    check(status == RING_NOT_READY, "scan_reset", $sformatf("read in test mode with core_rst_n low: status %0d", status));
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_reset_settle = 2;
    reg_access(1'b0, REG_LOOP_CFG, '0, status, data, tries);
    check(status == RING_DONE && data == LOOP_CFG_RESET, "scan_reset",
          $sformatf("LOOP_CFG %h status %0d after a reset in test mode (%0d tries)", data, status, tries));
    scan_mode = 1'b0;
    repeat (4) @(negedge ring_clk);
  endtask

  // One-cycle core resets against a write whose request reaches the node as the reset goes by.
  // Each frame starts at a set phase of core_clk against ring_clk, and the reset follows after a
  // number of core cycles, so that some request toggle flips in the last cycle of the reset.
  task automatic test_reset_race();
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] first_data;
    int          first_status;
    int          status;
    int          tries;
    int          k;
    k = 0;
    for (int quarter = 0; quarter < 4; quarter += 2) begin
      for (int delay = 4; delay < 9; delay++) begin
        value = 32'h0000_0100 | 32'(k);
        reg_write(REG_LOOP_CFG, value);
        repeat (2) @(negedge ring_clk);
        while (int'($floor($realtime / period_ns * 4.0)) % 4 != quarter)
          @(negedge ring_clk);
        fork
          ring_access(1'b1, REG_LOOP_CFG, value ^ 32'h0000_0800, first_status, first_data);
          begin
            repeat (7) @(negedge ring_clk);
            repeat (delay) @(posedge core_clk);
            core_reset(1);
          end
        join
        reg_access(1'b0, REG_LOOP_CFG, '0, status, data, tries);
        if (first_status == RING_NOT_READY)
          check(status == RING_DONE && data == LOOP_CFG_RESET, "reset_race",
                $sformatf("quarter %0d delay %0d: LOOP_CFG %h after a write answered not ready", quarter, delay, data));
        else
          check(first_status == RING_DONE && status == RING_DONE && (data == (value ^ 32'h0000_0800) || data == LOOP_CFG_RESET),
                "reset_race", $sformatf("quarter %0d delay %0d: write ended with status %0d, LOOP_CFG %h", quarter, delay,
                                        first_status, data));
        $display("NOTE quarter %0d delay %0d: write across a one-cycle reset ended with status %0d, LOOP_CFG %h",
                 quarter, delay, first_status, data);
        k++;
      end
    end
  endtask

  // A read whose request reaches the core as a core reset ends. The node hands a request over on
  // the tenth rising edge of ring_clk from the frame's start, so the frame starts where that edge
  // falls mid-way between two core edges. core_rst_n falls after the eighth edge, too late for
  // the node to answer not ready on its own, and rises on the last falling edge of core_clk at
  // least `lead` core periods before the hand-over. Only a bound probe file shows the access.
  task automatic read_across_reset(input logic [11:0] addr, input real lead, output int status,
                                   output logic [31:0] data, output longint release_cycle, output longint taken);
    longint  accesses;
    realtime handover;
    real     phase;
    while (ring_busy)
      @(negedge ring_clk);
    do begin
      @(negedge ring_clk);
      handover = $realtime + LINEUP_EDGES * RING_PERIOD - RING_PERIOD / 2.0;
      phase    = (handover - core_edge) / period_ns;
      phase    = phase - $floor(phase);
    end while (phase < 0.25 || phase > 0.75);
    accesses = probe_accesses;
    fork
      ring_access(1'b0, addr, '0, status, data);
      begin
        repeat (LINEUP_EDGES - 2) @(posedge ring_clk);
        @(negedge core_clk);
        reset_cycle = cycle;
        core_rst_n  = 1'b0;
        core_reset_model();
        @(negedge core_clk);
        while ($realtime + period_ns <= handover - lead * period_ns)
          @(negedge core_clk);
        core_rst_n        = 1'b1;
        core_reset_settle = 2;
        release_cycle     = cycle;
      end
    join
    taken = probe_accesses > accesses ? access_cycle - release_cycle : -1;
  endtask

  task automatic note_lineup(string what, int status, longint taken);
    if (probe_count == 0) begin
      $display("NOTE %s read across a core reset: status %0d, in the earliest cycle a core access can have %s", what,
               status, "(its number is not seen: no probe is bound inside the design)");
      return;
    end
    $display("NOTE %s read across a core reset: status %0d, taken by the core in cycle %0d after core_rst_n rose", what,
             status, taken);
    check(taken == FIRST_ACCESS, "status_reset_timing",
          $sformatf("%s read taken in cycle %0d after core_rst_n rose, expected %0d", what, taken, FIRST_ACCESS));
  endtask

  // GLOBAL_STATUS and a SLOT_STATUS in mismatch read in the first cycle in which the core takes
  // an access after a core reset, then T through acquisition, an alignment loss and the regain.
  // Every multiframe has a length of its own, so that each T differs from the one before.
  task automatic test_status_reset();
    int          status;
    int          base;
    int          mf;
    longint      release_cycle;
    longint      taken;
    longint      first_period;
    logic [31:0] data;
    valid_mode = VALID_SPREAD;
    for (int m = 0; m < MAX_MF; m++)
      mf_gaps[m] = 20 + 37 * (m % 7);
    // MSI of slot 2 in frame 1 of every multiframe
    set_msi_pairs('{1, 0, 2, 3, 4, 5, 6, 7, 8, 9});

    // With core_rst_n rising one cycle later the request meets the core's settling cycles and
    // is answered not ready, so the same lineup below is taken in the earliest cycle.
    read_across_reset(REG_GLOBAL_STATUS, LINEUP_LEAD - 1.0, status, data, release_cycle, taken);
    check(status == RING_NOT_READY, "status_reset_timing",
          $sformatf("read with core_rst_n rising one cycle later: status %0d, expected not ready", status));
    $display("NOTE read with core_rst_n rising one cycle later: status %0d", status);

    // A slot in mismatch and a measured T before the reset
    write_slot_cfg(2, 1'b1, 5, 2, msi_of(5));
    stream_start();
    base = gen_mf;
    wait_frame(base + 1, 2);
    check(msi_mismatch[2] && msi_alarm[2] && last_period > 0, "bench", "slot 2 in no mismatch, or no T, before the reset");
    check_global("status_reset");
    expect_reg(REG_SLOT_STATUS + 12'd2, slot_status_model(2), 32'hFFFF_FFFF, "status_reset", "SLOT_STATUS 2 before the reset");

    gen_on = 1'b0;
    read_across_reset(REG_GLOBAL_STATUS, LINEUP_LEAD, status, data, release_cycle, taken);
    note_lineup("GLOBAL_STATUS", status, taken);
    check(status == RING_DONE && data[15:0] == 16'h0000, "status_reset",
          $sformatf("GLOBAL_STATUS first after the reset: status %0d, bits 15:0 read %h, expected 0", status, data[15:0]));
    check_period(data[31:16], release_cycle, "status_reset");

    // The slot in mismatch again, and its status read first after another reset
    stream_start();
    mf = gen_mf;
    write_slot_cfg(2, 1'b1, 5, 2, msi_of(5));
    check(gen_mf == mf && gen_frame < 1, "bench", "slot 2 configured after its PSI byte");
    wait_frame(mf, 2);
    check(msi_mismatch[2] && msi_alarm[2], "bench", "slot 2 in no mismatch before the second reset");
    expect_reg(REG_SLOT_STATUS + 12'd2, slot_status_model(2), 32'hFFFF_FFFF, "status_reset",
               "SLOT_STATUS 2 before the second reset");
    gen_on = 1'b0;
    read_across_reset(REG_SLOT_STATUS + 12'd2, LINEUP_LEAD, status, data, release_cycle, taken);
    note_lineup("SLOT_STATUS 2", status, taken);
    check(status == RING_DONE && data == 0, "status_reset",
          $sformatf("SLOT_STATUS 2 first after the reset: status %0d, read %h, expected 0", status, data));

    // T after acquisition, over an OMFI error in mf + 1 and after the regain at the start of mf + 4
    stream_start();
    mf = gen_mf;
    inj_omfi_mf    = mf + 1;
    inj_omfi_frame = 2;
    inj_omfi_lane  = 1;
    regain_mf      = mf + 4;
    wait_frame(mf, 1);
    check(last_period == 0, "bench", "T measured at the first start after acquisition");
    check_global("status_reset");
    wait_frame(mf + 1, 1);
    first_period = last_period;
    check_global("status_reset");
    wait_frame(mf + 1, 3);
    expect_reg(REG_ALIGN_LOSS, 1, 32'hFFFF_FFFF, "status_reset", "ALIGN_LOSS after an OMFI error");
    check_global("status_reset");
    wait_frame(mf + 4, 1);
    check(bench_aligned && last_period == first_period, "bench", "alignment not regained in mf + 4, or T changed");
    check_global("status_reset");
    wait_frame(mf + 5, 1);
    check(last_period != first_period, "bench", $sformatf("T of %0d in mf + 4 and in mf + 5", last_period));
    check_global("status_reset");
    $display("NOTE T of %0d before the alignment loss and %0d after the regain", first_period, last_period);
  endtask

  // Ring reset alone in traffic
  task automatic test_ring_reset();
    int          nums [2] = '{2, 27};
    int          status;
    int          tries;
    logic [31:0] data;
    logic [55:0] frame;
    add_channel(2, '{6, 7, 8}, 952, 1);
    add_channel(27, '{33}, 600, 1);
    foreach (nums[i])
      setup_channel(nums[i]);
    stream_start();

    wait_frame(1, 2);
    foreach (nums[i])
      check_running(nums[i], 1, "before_reset");

    // A request inside the reset is not taken
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_send(ring_request(1'b0, 0, REG_ID, '0));
    repeat (3) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    $display("NOTE ring_rst_n released at %0t, first byte of the next request sampled on the fourth posedge after", $realtime);
    // First byte in the fourth ring_clk cycle after the release
    repeat (2) @(negedge ring_clk);
    reg_access(1'b0, REG_CHAN_CFG + 12'd2, '0, status, data, tries);
    check(status == RING_DONE && data == chan_cfg_word(2, 1'b1), "ring_reset",
          $sformatf("first access after ring reset: status %0d data %h after %0d tries", status, data, tries));
    check(ring_rx_q.size() == 0, "ring_reset", "request sent during ring reset was answered");

    // Reset while a write is open: it happens once or not at all
    fork
      ring_send(ring_request(1'b1, 0, REG_LOOP_CFG, 32'h0000_0609));
      begin
        repeat (9) @(negedge ring_clk);
        ring_rst_n = 1'b0;
        repeat (2) @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join
    repeat (60) @(negedge ring_clk);
    ring_rx_q.delete();
    ring_rx_time.delete();
    reg_read(REG_LOOP_CFG, data);
    check(data == LOOP_CFG_RESET || data == 32'h0000_0609, "ring_reset", $sformatf("LOOP_CFG %h", data));
    $display("NOTE write open across a ring reset %s", data == LOOP_CFG_RESET ? "was dropped" : "took place");
    reg_write(REG_LOOP_CFG, LOOP_CFG_RESET);

    wait_frame(1, 7);
    foreach (nums[i]) begin
      check_running(nums[i], 1, "after_reset");
      check_chan_status(nums[i], 3, "after_reset");
      check_events(nums[i], "events");
    end

    // rx_sof in row 2
    inj_sof_mf    = 1;
    inj_sof_frame = 8;
    inj_sof_kind  = 1;
    wait_frame(1, 9);
    expect_reg(REG_ALIGN_LOSS, 1, 32'hFFFF_FFFF, "align", "ALIGN_LOSS after an early rx_sof");
    check_global("align");
    check_chan_status(2, 1, "align");
    check_events(2, "align");
  endtask

  // Short ring and core reset pulses at four phases of a core_clk period, with traffic on two
  // channels and a register write open on the ring
  task automatic test_reset_phase();
    real         phases [4] = '{0.10, 0.35, 0.60, 0.85};
    int          nums [2]   = '{3, 17};
    int          ring_delays [4] = '{6, 7, 8, 10};
    logic [11:0] addr;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    logic [31:0] again;
    logic [31:0] first_data;
    int          first_status;
    int          status;
    int          tries;
    int          base;
    realtime     pulse_time;
    longint      accesses;
    string       seen;
    addr = REG_SLOT_CFG + 12'd30;
    add_channel(3, '{4, 5, 6}, 952, 1);
    add_channel(17, '{21}, 600, 2);
    foreach (nums[i])
      setup_channel(nums[i]);
    stream_start();
    base = gen_mf;
    wait_frame(base + 1, 2);
    foreach (nums[i])
      check_running(nums[i], base + 1, "before_reset");

    // Ring reset as the write's last byte is stored, as the node hands it over and while it
    // waits for the core. The slot is unused, so the write is taken, and the two values differ
    // in every field but the used bit.
    foreach (phases[k]) begin
      old_value = slot_cfg_word(1'b0, 16'h5A5A ^ 16'(k), 6'h05, 10);
      new_value = old_value ^ 32'h3FFF_3F1F;
      reg_write(addr, old_value);
      fork
        ring_send(ring_request(1'b1, 0, addr, new_value));
        begin
          repeat (ring_delays[k]) @(negedge ring_clk);
          wait_core_phase(phases[k]);
          ring_pulse(0.25);
        end
      join
      // First byte in cycle 4 after ring_rst_n rises
      repeat (3) @(posedge ring_clk);
      ring_rx_q.delete();
      ring_rx_time.delete();
      ring_access(1'b0, addr, '0, status, data);
      check(status == RING_DONE && (data == old_value || data == new_value), "reset_phase",
            $sformatf("ring reset at %.2f of a core period: first access status %0d, SLOT_CFG %h (wrote %h over %h)",
                      phases[k], status, data, new_value, old_value));
      repeat (40) @(negedge ring_clk);
      reg_read(addr, again);
      check(again == data, "reset_phase", $sformatf("SLOT_CFG %h, then %h with no write between", data, again));
      $display("NOTE ring reset at %.2f of a core period, %0d ring cycles into a write: %0s", phases[k], ring_delays[k],
               data == new_value ? "written" : "not written");
    end

    // A frame whose first byte comes in cycle 3 after the release is ignored
    for (int k = 1; k < 4; k += 2) begin
      @(negedge ring_clk);
      wait_core_phase(phases[k]);
      ring_pulse(0.25);
      repeat (2) @(posedge ring_clk);
      ring_send(ring_request(1'b0, 0, REG_ID, '0));
      repeat (40) @(negedge ring_clk);
      check(ring_rx_q.size() == 0, "reset_phase", $sformatf("frame from cycle 3 after a ring reset at %.2f was answered",
                                                            phases[k]));
      ring_rx_q.delete();
      ring_rx_time.delete();
      reg_read(REG_ID, data);
      check(data == ID_BASE + 32'(n_chan), "reset_phase", $sformatf("ID %h after the ignored frame", data));
    end

    // Ring resets leave the traffic alone
    foreach (nums[i]) begin
      check_running(nums[i], base + 1, "traffic");
      check_chan_status(nums[i], 3, "traffic");
      check_events(nums[i], "traffic");
    end
    expect_reg(REG_ALIGN_LOSS, 0, 32'hFFFF_FFFF, "traffic", "ALIGN_LOSS after the ring resets");

    // Core reset while the write waits for the core or for its response. The reset clears the
    // slot, so afterwards it holds either 0 or the whole new value.
    foreach (phases[k]) begin
      new_value = slot_cfg_word(1'b0, 16'hA5A5 ^ 16'(k), 6'h3A, 21);
      accesses = probe_accesses;
      fork
        ring_access(1'b1, addr, new_value, first_status, first_data);
        begin
          repeat (9 + k) @(negedge ring_clk);
          wait_core_phase(phases[k]);
          pulse_time = $realtime;
          core_pulse(0.1);
        end
      join
      seen = probe_count > 0 ? $sformatf(", %0d core accesses", probe_accesses - accesses) : "";
      reg_access(1'b0, addr, '0, status, data, tries);
      check(status == RING_DONE && (data == new_value || data == 0) && !(first_status == RING_NOT_READY && data != 0),
            "reset_phase", $sformatf("core reset at %.2f of a core period: write answered %0d, SLOT_CFG %h (wrote %h)",
                                     phases[k], first_status, data, new_value));
      $display("NOTE core reset at %.2f of a core period (%.3f ns), %0d ring cycles into a write: status %0d, %0s%0s",
               phases[k], pulse_time, 9 + k, first_status, data == new_value ? "written" : "cleared", seen);
    end

    // Core reset as the node decides on a write, so that some request meets the first ring
    // cycle in which the node sees the core's reset end
    foreach (phases[k]) begin
      new_value = slot_cfg_word(1'b0, 16'h3C3C ^ 16'(k), 6'h11, 12);
      accesses = probe_accesses;
      fork
        ring_access(1'b1, addr, new_value, first_status, first_data);
        begin
          repeat (4 + k) @(negedge ring_clk);
          wait_core_phase(phases[k]);
          core_pulse(0.1);
        end
      join
      seen = probe_count > 0 ? $sformatf(", %0d core accesses", probe_accesses - accesses) : "";
      reg_access(1'b0, addr, '0, status, data, tries);
      check(status == RING_DONE && (first_status == RING_DONE ? data == new_value || data == 0 : data == 0)
            && first_status != RING_NO_REG, "reset_phase",
            $sformatf("core reset at %.2f of a core period before the node decided: write answered %0d, SLOT_CFG %h",
                      phases[k], first_status, data));
      $display("NOTE core reset at %.2f of a core period, %0d ring cycles into a write: status %0d, %0s%0s", phases[k], 4 + k,
               first_status, data == new_value ? "written" : "cleared", seen);
    end

    // The stream after a core reset: a word in cycle 3 is ignored, one in cycle 4 taken in
    for (int taken = 0; taken < 2; taken++) begin
      gen_on = 1'b0;
      wait_cycles(2);
      wait_core_phase(phases[2 * taken + 1]);
      core_pulse(0.1);
      repeat (2 + taken) @(posedge core_clk);
      stream_restart();
      gen_on = 1'b1;
      if (!taken) begin
        // The rx_somf in cycle 3 is missed, so the slice waits for the next one
        acquire_pending = 1'b0;
        wait_cycles(300);
        acquire_pending = 1'b1;
      end else begin
        wait_cycles(300);
      end
      check_global("stream_after_reset");
      $display("NOTE rx_somf in cycle %0d after core_rst_n rose: aligned %0d", 3 + taken, bench_aligned);
    end
    expect_reg(REG_ALIGN_LOSS, 0, 32'hFFFF_FFFF, "stream_after_reset", "ALIGN_LOSS after acquisition");
  endtask

  // Ring resets of 0.2 to 9 ns after a completed write, when the request toggle and the core's
  // copy of it are both 1. The last write before each reset enables a channel, so a repeat of
  // it would be ignored and would set CFG_ERROR.
  task automatic test_ring_reset_short();
    realtime     offsets [8] = '{0.5, 0.5, 0.5, 0.5, 1.9, 2.6, 3.6, 0.05};
    realtime     widths [8]  = '{1.0, 0.2, 3.0, 9.0, 0.2, 1.0, 4.5, 9.0};
    int          slots [8]   = '{30, 31, 32, 34, 35, 36, 37, 38};
    int          nums [2]    = '{2, 27};
    int          chan;
    int          status;
    int          base;
    longint      requests;
    longint      accesses;
    logic [31:0] data;
    add_channel(2, '{6, 7, 8}, 952, 1);
    add_channel(27, '{33}, 600, 1);
    foreach (slots[k])
      add_channel(10 + k, '{slots[k]}, 700 + 20 * k, 1);
    foreach (nums[i])
      setup_channel(nums[i]);
    foreach (slots[k])
      write_slots(10 + k);
    stream_start();
    base = gen_mf;
    wait_frame(base + 1, 2);
    foreach (nums[i])
      check_running(nums[i], base + 1, "before_reset");
    if (probe_count == 0)
      $display("NOTE core accesses are not counted: no probe is bound inside the design");

    foreach (widths[k]) begin
      chan = 10 + k;
      wait_clear_of(slots[k] / 2);
      if (ring_taken % 2 == 1)
        reg_read(REG_ID, data);
      enable_channel(chan);
      check(ring_taken % 2 == 1, "bench", $sformatf("%0d requests since the last ring reset", ring_taken));
      requests = probe_requests;
      accesses = probe_accesses;

      @(posedge ring_clk);
      #(offsets[k]);
      ring_pulse(widths[k]);
      // First byte in cycle 4 after ring_rst_n rises, the first cycle after the reset ends
      repeat (3) @(posedge ring_clk);
      ring_rx_q.delete();
      ring_rx_time.delete();
      ring_access(1'b0, REG_SLOT_CFG + 12'(slots[k]), '0, status, data);
      check(status == RING_DONE && data == slot_cfg_word(1'b1, msi_of(chan), slots[k], chan),
            "ring_reset_short", $sformatf("%.2f ns reset %.2f ns after an edge: first access status %0d, SLOT_CFG %h",
                                          widths[k], offsets[k], status, data));
      expect_reg(REG_CHAN_CFG + 12'(chan), chan_cfg_word(chan, 1'b1), 32'hFFFF_FFFF, "ring_reset_short",
                 $sformatf("CHAN_CFG %0d after a %.2f ns reset", chan, widths[k]));
      repeat (30) @(negedge ring_clk);
      // Two requests since the snapshot: the first read and the CHAN_CFG read back.
      if (probe_count > 0)
        check(probe_accesses - accesses == probe_requests - requests && probe_requests - requests == 2, "core_access",
              $sformatf("%.2f ns reset %.2f ns after an edge: %0d core accesses for %0d ring requests", widths[k],
                        offsets[k], probe_accesses - accesses, probe_requests - requests));
      expect_reg(REG_CFG_ERROR, 0, 32'hFFFF_FFFF, "ring_reset_short",
                 $sformatf("CFG_ERROR after a %.2f ns reset %.2f ns after an edge", widths[k], offsets[k]));
      expect_reg(REG_LOOP_CFG, LOOP_CFG_RESET, 32'hFFFF_FFFF, "ring_reset_short", "LOOP_CFG");
      expect_reg(REG_SLOT_CFG + 12'(slots[k]), slot_cfg_word(1'b1, msi_of(chan), slots[k], chan),
                 32'hFFFF_FFFF, "ring_reset_short", $sformatf("SLOT_CFG %0d", slots[k]));
    end

    foreach (nums[i]) begin
      check_running(nums[i], base + 1, "traffic");
      check_events(nums[i], "traffic");
      expect_reg(REG_CHAN_CFG + 12'(nums[i]), chan_cfg_word(nums[i], 1'b1), 32'hFFFF_FFFF, "ring_reset_short",
                 $sformatf("CHAN_CFG %0d", nums[i]));
    end
  endtask

  // Every cycle valid, all 40 slots used, a single slot and a wide channel at Cm 952
  task automatic full_load(ref int nums[$]);
    int lane0 [$];
    for (int s = 0; s < 40; s += 2)
      lane0.push_back(s);
    add_channel(5, lane0, 952, 19);
    add_channel(0, '{1}, 952, 1);
    add_channel(9, '{3, 5, 7, 9, 11, 13, 15, 17}, 951, 7);
    add_channel(12, '{19, 21, 23, 25, 27, 29}, 900, 5);
    add_channel(20, '{31, 33, 35, 37}, 476, 3);
    add_channel(31, '{39}, 454, 1);
    nums = '{5, 0, 9, 12, 20, 31};
    foreach (nums[i])
      setup_channel(nums[i]);
    stream_start();
  endtask

  // Reads the fill of each channel over the ring in turn, while fill_sampling is set. It
  // leaves the ring idle for two cycles after each read, so that the test's own reads get in.
  task automatic sample_fill(int nums[$]);
    logic [31:0] data;
    int          fill;
    while (fill_sampling) begin
      foreach (nums[i]) begin
        if (!fill_sampling)
          break;
        reg_read(REG_CHAN_STATUS + 12'(nums[i]), data);
        fill = int'(data[24:16]);
        if (data[1:0] == 2'd3) begin
          if (fill < fill_min[nums[i]])
            fill_min[nums[i]] = fill;
          if (fill > fill_max[nums[i]])
            fill_max[nums[i]] = fill;
        end
        repeat (2) @(negedge ring_clk);
      end
    end
  endtask

  task automatic report_fill(int nums[$], string what);
    foreach (nums[i])
      $display("NOTE %s: channel %0d on %0d slots held %0d to %0d words (start level %0d, %0d slot words)", what,
               nums[i], chans[nums[i]].ts, fill_min[nums[i]], fill_max[nums[i]], 6 * chans[nums[i]].ts,
               12 * chans[nums[i]].ts);
  endtask

  task automatic check_clean(int nums[$], string group);
    foreach (nums[i]) begin
      check_chan_status(nums[i], 3, group);
      check_events(nums[i], group);
      check_gmp_errors(nums[i], group);
    end
    expect_reg(REG_ALIGN_LOSS, 0, 32'hFFFF_FFFF, group, "ALIGN_LOSS");
    expect_reg(REG_CFG_ERROR, 0, 32'hFFFF_FFFF, group, "CFG_ERROR");
    check_global(group);
  endtask

  int full_load_nums [$];
  int full_load_start;

  // Two whole multiframes at full input rate after the channels start, with the loop's update
  // between them
  task automatic test_full_rate();
    int nums [$];
    int base;
    bit events_clean;
    full_load(nums);
    base = gen_mf;
    wait_frame(base + 1, 0);
    wait_cycles(300);
    foreach (nums[i])
      check_start_rate(nums[i], "rate");
    wait_frame(base + 1, 3);
    window_on = 1'b1;
    fill_sampling = 1'b1;
    fork
      sample_fill(nums);
    join_none
    wait_frame(base + 2, 10);
    check_loop_rates("loop");
    check_global("full_rate");
    wait_frame(base + 3, 3);
    window_on = 1'b0;
    fill_sampling = 1'b0;
    while (ring_busy)
      @(negedge ring_clk);

    foreach (nums[i])
      check_running(nums[i], base + 1, "full_rate");
    check_clean(nums, "full_rate");
    events_clean = group_fails.exists("full_rate") ? group_fails["full_rate"] == 0 : 1'b0;
    check(window_valid == window_cycles, "full_rate", "rx_valid was low in the window");
    report_fill(nums, "full rate");
    $display("NOTE full-rate window of %0d cycles from mf %0d frame 3 to mf %0d frame 3", window_cycles, base + 1, base + 3);
    figure_rate("slot_words_per_cycle", window_clean && events_clean && fail_count == 0 ? 2 * window_valid : 0,
                window_cycles);
    full_load_nums  = nums;
    full_load_start = base + 1;
  endtask

  // The multiframe period steps by step_ppm up and then down again over two multiframes
  task automatic test_density_step();
    int  nums [$];
    int  step_ppm;
    int  first;
    int  start;
    real mf_cycles [3];
    step_ppm = 2000;
    void'($value$plusargs("step_ppm=%d", step_ppm));
    if (full_load_nums.size() > 0) begin
      nums  = full_load_nums;
      start = full_load_start;
    end else begin
      full_load(nums);
      start = gen_mf + 1;
      wait_frame(start, 3);
    end
    first = gen_mf + 1;
    mf_cycles[0] = real'(MF_VALID);
    for (int k = 1; k < 3; k++)
      mf_cycles[k] = k < 2 ? mf_cycles[k - 1] * (1.0 + step_ppm * 1.0e-6) : mf_cycles[k - 1] / (1.0 + step_ppm * 1.0e-6);
    for (int k = 1; k < 3; k++) begin
      mf_gaps[(first + k - 1) % MAX_MF] = int'(mf_cycles[k]) - MF_VALID;
      $display("NOTE multiframe %0d: %0d idle cycles", first + k - 1, mf_gaps[(first + k - 1) % MAX_MF]);
    end
    valid_mode = VALID_SPREAD;
    gap_junk   = 1'b1;
    foreach (nums[i]) begin
      fill_min[nums[i]] = NEVER;
      fill_max[nums[i]] = -1;
    end
    fill_sampling = 1'b1;
    fork
      sample_fill(nums);
    join_none
    for (int m = first; m < first + 2; m++) begin
      wait_frame(m, 10);
      check_loop_rates("loop");
      check_global("density_step");
    end
    wait_frame(first + 2, 3);
    fill_sampling = 1'b0;
    while (ring_busy)
      @(negedge ring_clk);

    foreach (nums[i])
      check_running(nums[i], start, "density_step");
    check_clean(nums, "density_step");
    report_fill(nums, $sformatf("steps of %0d ppm", step_ppm));
  endtask

  // Every channel number on its own slots with every slot in use and rx_valid on every cycle, at
  // Cm 952 and 951 in turn, so that the scheduler serves all channels at two words a cycle. At 40
  // channels each takes one slot, and below 40 the first channels take two.
  task automatic test_all_channels();
    int nums [$];
    int list [$];
    int next;
    int base;
    next = 0;
    for (int c = 0; c < n_chan; c++) begin
      list.delete();
      repeat (c < N_SLOT - n_chan ? 2 : 1) begin
        list.push_back((17 * next + 5) % N_SLOT);
        next++;
      end
      add_channel(c, list, 952 - c % 2, c % 3);
      nums.push_back(c);
    end
    foreach (src_chan[s])
      check(src_chan[s] >= 0, "bench", $sformatf("slot %0d left without a channel", s));
    setup_staggered(nums);
    base = gen_mf;

    wait_frame(base + 1, 0);
    wait_cycles(300);
    foreach (nums[i])
      check_start_rate(nums[i], "rate");
    window_on = 1'b1;
    wait_frame(base + 2, 0);
    check_loop_rates("loop");
    window_on = 1'b0;
    foreach (nums[i])
      check_running(nums[i], base + 1, "all_channels");
    check_clean(nums, "all_channels");
    check(window_valid == window_cycles, "all_channels", "rx_valid was low in the window");
  endtask

  // Codewords of the second generator in the JC of single-slot channels, a reference in one
  // multiframe and the test codeword in the next. A wrong MSI keeps every channel waiting, so
  // only their GMP sinks act. The MSIs of all slots take the first two multiframes, so the
  // codewords begin in the second, and a channel whose MSI comes only then runs until it does.
  task automatic test_jc_layout();
    logic [47:0] layout [3 * LAYOUT_CASES];
    logic [47:0] expected;
    logic [31:0] data;
    bit          synced;
    int          cm;
    logic [17:0] sigma;
    int          cnd;
    int          crc6_errors;
    int          crc9_errors;
    int          base;
    int          frame;
    odtu_chan    ch;
    read_layout(layout);
    check(LAYOUT_CASES <= n_chan, "bench", "more codewords than channels");
    mfas_mode = 1;
    for (int i = 0; i < LAYOUT_CASES; i++) begin
      add_channel(i, '{i}, 952, 1);
      msi_override[i] = msi_of(i) ^ 16'hFFFF;
      setup_channel(i);
    end
    stream_start();
    base = gen_mf + 1;
    for (int i = 0; i < LAYOUT_CASES; i++) begin
      jc_forced[i][base % MAX_MF]       = 1'b1;
      jc_force[i][base % MAX_MF]        = layout[3 * i];
      jc_forced[i][(base + 1) % MAX_MF] = 1'b1;
      jc_force[i][(base + 1) % MAX_MF]  = layout[3 * i + 1];
      jc_forced[i][(base + 2) % MAX_MF] = 1'b1;
      jc_force[i][(base + 2) % MAX_MF]  = layout[3 * i];
    end

    // Each channel is read between the decode of its test codeword and its next JC
    wait_frame(base + 1, 0);
    for (int i = 0; i < LAYOUT_CASES; i++) begin
      frame = i / 2;
      wait_frame(base + 1, frame + 2);
      wait_clear_of(frame);
      expected    = layout[3 * i + 2];
      synced      = expected[43];
      cm          = int'(expected[42:33]);
      sigma       = expected[32:15];
      cnd         = int'(expected[14:8]);
      crc6_errors = int'(expected[7:4]);
      crc9_errors = int'(expected[3:0]);
      ch = chans[i];
      check(ch.sink.synced == synced && ch.sink.cm == cm && ch.sink.sigma == sigma && ch.sink.cnd == cnd
            && ch.sink.crc6_errors == crc6_errors && ch.sink.crc9_errors == crc9_errors, "layout_model",
            $sformatf("case %0d: model synced %0d Cm %0d sigma %h CnD %0d errors %0d %0d, generator %0d %0d %h %0d %0d %0d",
                      i, ch.sink.synced, ch.sink.cm, ch.sink.sigma, ch.sink.cnd, ch.sink.crc6_errors,
                      ch.sink.crc9_errors, synced, cm, sigma, cnd, crc6_errors, crc9_errors));

      reg_read(REG_CHAN_STATUS + 12'(i), data);
      check(data[2] == synced && data[1:0] == 2'd1, "jc_layout",
            $sformatf("case %0d: synchronized %0d in state %0d, expected %0d in 1", i, data[2], data[1:0], synced));
      reg_read(REG_CHAN_CM + 12'(i), data);
      check(int'(data[9:0]) == cm, "jc_layout", $sformatf("case %0d: Cm %0d, expected %0d", i, data[9:0], cm));
      reg_read(REG_CHAN_CND + 12'(i), data);
      check(data[17:0] == sigma && int'(data[30:24]) == cnd, "jc_layout",
            $sformatf("case %0d: sigma %h CnD %0d, expected %h and %0d", i, data[17:0], data[30:24], sigma, cnd));
      reg_read(REG_CHAN_GMP_ERR + 12'(i), data);
      check(int'(data[15:0]) == crc6_errors && int'(data[31:16]) == crc9_errors, "jc_layout",
            $sformatf("case %0d: CRC-6 errors %0d, CRC-9 errors %0d, expected %0d and %0d", i, data[15:0], data[31:16],
                      crc6_errors, crc9_errors));
      check(gen_mf == base + 1 || (gen_mf == base + 2 && gen_frame < frame - 1), "bench",
            $sformatf("case %0d read after the next JC of its slot", i));
    end
  endtask

  // List mixed in an order set by key
  function automatic void shuffle(ref int list[$], input int key);
    logic [63:0] mixed;
    int          pick;
    int          held;
    for (int i = list.size() - 1; i > 0; i--) begin
      mixed = mix64(64'(key) * 64'd1024 + 64'(i));
      pick  = int'(mixed % 64'(i + 1));
      held  = list[i];
      list[i] = list[pick];
      list[pick] = held;
    end
  endfunction

  // Slots of one group of channels, each a slot from 32 up and four below. A layout is kept when
  // every channel has its slot from 32 up between two slots of other banks and at least three
  // of its five steps between banks, so that pairs can form all round the channel.
  function automatic bit pair_layout(int group_size, int key, ref int layout[$]);
    int high [$];
    int low [$];
    int list [$];
    int splits;
    layout.delete();
    for (int s = 32; s < N_SLOT; s++)
      high.push_back(s);
    for (int s = 0; s < 32; s++)
      low.push_back(s);
    shuffle(high, 2 * key);
    shuffle(low, 2 * key + 1);
    for (int k = 0; k < group_size; k++) begin
      list = low[4 * k : 4 * k + 3];
      list.sort();
      list.push_back(high[k]);
      splits = 0;
      for (int i = 0; i < 5; i++)
        splits += list[i] % 4 != list[(i + 1) % 5] % 4;
      if (splits < 3 || list[4] % 4 == list[3] % 4 || list[4] % 4 == list[0] % 4)
        return 1'b0;
      layout = {layout, list};
    end
    return 1'b1;
  endfunction

  // Channels of group g: every channel number whose remainder by the group count is g
  function automatic void pair_group(int g, int group_count, ref int members[$]);
    members.delete();
    for (int c = g; c < n_chan; c += group_count)
      members.push_back(c);
  endfunction

  // Every channel number with both words of a cycle. Groups of eight channels, four at 32
  // channels and five at 40, take all 40 slots in turn, one multiframe each, with Cm from 952
  // down in steps of 3 so that their credits drift apart. The slots are then read at nearly two
  // words a cycle, and a channel that waits gets its next two words together. The JC of each
  // channel comes on its slot from 32 up, late enough for the next group to be set up in the
  // multiframe before it runs.
  // The groups are kept in plain queues, because Verilator 5.046 corrupts a queue held in an
  // array at an index that is not constant: push_back adds the earlier entries too, and sort
  // with empties it.
  task automatic test_pairs();
    int members [$];
    int running [$];
    int stopped [$];
    int group_count;
    int layout [$];
    int key;
    int tries;
    int least;
    int base;
    int m;
    key = 0;
    void'($value$plusargs("pairs_key=%d", key));
    group_count = (n_chan + 7) / 8;

    // MFAS 42 to 61 carries no MSI, so slots can change channel with no mismatch
    mfas_mode  = 2;
    mfas_mf    = 0;
    mfas_frame = 0;
    mfas_shift = 40;
    stream_start();
    base = gen_mf;

    for (int g = 0; g <= group_count; g++) begin
      m = base + g;

      // Group g - 1 running
      if (g > 0) begin
        wait_frame(m, 0);
        wait_cycles(300);
        foreach (running[k])
          check_start_rate(running[k], "rate");
        foreach (stopped[k])
          check_chan_end(stopped[k], "pairs_off");
        wait_frame(m, 6);
        foreach (running[k]) begin
          check_running(running[k], m, "pairs_run");
          check_chan_status(running[k], 3, "pairs_run");
          check_events(running[k], "pairs_run");
          $display("NOTE pairs: channel %0d on slots %p, %0d two-word grants, %0d with its slot from 32 up",
                   running[k], chans[running[k]].slots, pair_same[running[k]], pair_high[running[k]]);
        end
        if (g == group_count)
          break;
        foreach (running[k])
          disable_channel(running[k]);
      end

      // Group g set up
      pair_group(g, group_count, members);
      check(members.size() == 8, "bench", $sformatf("group %0d holds %0d channels", g, members.size()));
      tries = 0;
      while (!pair_layout(members.size(), ((4 * key + g) << 16) + tries, layout) && tries < 1000)
        tries++;
      if (tries == 1000) begin
        check(0, "bench", $sformatf("no slot layout for group %0d", g));
        return;
      end
      foreach (running[k])
        release_slots(running[k]);
      foreach (members[k])
        add_channel(members[k], layout[5 * k : 5 * k + 4], 952 - 3 * ((k + g) % 8), members[k] % 3);
      members.sort() with (chans[item].last_slot());
      foreach (members[k]) begin
        setup_channel(members[k]);
        check(gen_mf == m && gen_frame < chans[members[k]].last_slot() / 2, "bench",
              $sformatf("channel %0d enabled after its JC", members[k]));
      end
      stopped = running;
      running = members;
    end

    least = NEVER;
    for (int c = 0; c < n_chan; c++) begin
      check(pair_same[c] > 0, "pairs", $sformatf("channel %0d never had two words in one cycle", c));
      check(pair_high[c] > 0, "pairs", $sformatf("channel %0d never had two words in one cycle from slot 32 up", c));
      if (pair_same[c] < least)
        least = pair_same[c];
    end
    $display("NOTE pairs: at least %0d two-word grants a channel", least);
    foreach (running[k])
      check_chan_end(running[k], "pairs_end");
    check_model_end("pairs_end", 1'b0, 1'b0);
  endtask

  // Sources that keep to G.709: RES and OP in bit 1 of JC4 to JC6 in every legal combination,
  // and a C8D sum that grows by a CnD below 2 x ts in every multiframe. Each multiframe's sum
  // must be taken with its step as CnD, and only a bad OP may fail, once, keeping the sum.
  task automatic test_gmp_op();
    int          nums [3]     = '{3, 21, 30};
    int          steps [3]    = '{1, 1, 3};
    logic [2:0]  oh_bits [3][3] = '{'{3'b001, 3'b100, 3'b000}, '{3'b111, 3'b011, 3'b010}, '{3'b010, 3'b111, 3'b001}};
    int          base;
    int          order [$];
    int          chan;
    int          k;
    int          cnd;
    bit          bad;
    bit          taken;
    logic [17:0] sigma;
    logic [31:0] data;
    add_channel(3, '{5}, 952, steps[0]);
    add_channel(21, '{26}, 952, steps[1]);
    add_channel(30, '{12, 39}, 952, steps[2]);
    foreach (nums[i])
      setup_channel(nums[i]);
    stream_start();
    base = gen_mf;
    foreach (nums[i])
      for (int k = 0; k < 3; k++)
        chans[nums[i]].oh_src[(base + k) % MAX_MF] = oh_bits[i][k];

    // Each channel read after the decode of its JC and before the next
    order = '{0, 1, 2};
    order.sort() with (chans[nums[item]].last_slot());
    for (int m = base; m < base + 3; m++) begin
      foreach (order[j]) begin
        k     = order[j];
        chan  = nums[k];
        bad   = !(^oh_bits[k][m - base]);
        taken = m > base && ^oh_bits[k][m - base - 1];
        sigma = chans[chan].sigma_src[(bad ? m - 1 : m) % MAX_MF];
        cnd   = !bad && taken ? steps[k] : 0;
        wait_frame(m, chans[chan].last_slot() / 2 + 2);
        wait_clear_of(chans[chan].last_slot() / 2);
        reg_read(REG_CHAN_CND + 12'(chan), data);
        check(data[17:0] == sigma && int'(data[30:24]) == cnd, "gmp_op",
              $sformatf("mf %0d channel %0d with bit 1 of JC4 to JC6 %b: CHAN_CND %h, expected sum %h and CnD %0d",
                        m - base, chan, oh_bits[k][m - base], data, sigma, cnd));
        check_chan_cnd(chan, "gmp_op");
        check_gmp_errors(chan, "gmp_op");
      end
    end
    wait_frame(base + 2, 17);
    foreach (nums[i]) begin
      check(chans[nums[i]].sink.crc9_errors == (nums[i] == 30 ? 0 : 1) && chans[nums[i]].sink.crc6_errors == 0, "bench",
            $sformatf("channel %0d: %0d CRC-9 or OP failures in the model", nums[i], chans[nums[i]].sink.crc9_errors));
      check_running(nums[i], base + 1, "gmp_op");
      check_events(nums[i], "gmp_op");
    end
  endtask

  // Every slot used with its channel disabled, expecting the MSI of its tributary slot B as
  // G.709 writes it (available, allocated, tributary port B), which the source sends in
  // PSI[2B] and PSI[2B + 1] of each lane. Slot 33 carries a running channel. The multiframes
  // alternate between tributary slots 11 to 20 and 1 to 10, from 11 to 20.
  task automatic test_msi_pairs();
    int          changed [5] = '{23, 28, 33, 39, 29};
    int          base;
    logic [15:0] msi;
    logic [15:0] expected [N_SLOT];
    add_channel(6, '{33}, 952, 1);
    for (int s = 0; s < N_SLOT; s++) begin
      expected[s]     = msi_word(1'b0, 1'b1, s / 2 + 1);
      msi_override[s] = int'(expected[s]);
      if (s != 33)
        write_slot_cfg(s, 1'b1, 0, s, expected[s]);
    end
    reg_write(REG_SLOT_CFG + 12'd33, slot_cfg_word(1'b1, expected[33], 33, 6));
    cfg_slot_used[33] = 1'b1;
    cfg_slot_chan[33] = 6;
    cfg_slot_msi[33]  = expected[33];
    cfg_slot_next[33] = 33;
    enable_channel(6);
    stream_restart();
    base       = gen_mf;
    mfas_mode  = 1;
    mfas_shift = (base + 1) % 2;
    gen_on     = 1'b1;

    // Slots 20 to 39 read in base + 1, slots 0 to 19 in base + 2, each between two of its MSIs
    wait_frame(base + 1, 0);
    for (int s = 20; s < N_SLOT; s++)
      expect_slot_status(s, 1'b0, 1'b0, expected[s], "msi_pairs", $sformatf("SLOT_STATUS %0d", s));
    check_chan_status(6, 3, "msi_pairs");

    // Tributary slot 15 of lane 0 (slot 28) to tributary port 77, one bit of the second byte of
    // slot 39 and of the first byte of slot 23, and the port of the running channel's slot
    wait_frame(base + 2, 0);
    msi_override[28] = int'(msi_word(1'b0, 1'b1, 77));
    msi_override[39] = int'(expected[39] ^ 16'h0080);
    msi_override[23] = int'(expected[23] ^ 16'h8000);
    msi_override[33] = int'(msi_word(1'b0, 1'b1, 7));
    for (int s = 0; s < 20; s++)
      expect_slot_status(s, 1'b0, 1'b0, expected[s], "msi_pairs", $sformatf("SLOT_STATUS %0d", s));
    check(gen_mf == base + 2 && gen_frame < 3, "bench", "SLOT_STATUS reads ran into the MSI of slot 23");
    check_running(6, base + 1, "msi_pairs");

    wait_frame(base + 3, 0);
    expect_slot_status(28, 1'b1, 1'b1, msi_word(1'b0, 1'b1, 77), "msi_pairs", "SLOT_STATUS 28 with tributary port 77");
    expect_slot_status(39, 1'b1, 1'b1, expected[39] ^ 16'h0080, "msi_pairs", "SLOT_STATUS 39 with bit 9 of its MSI changed");
    expect_slot_status(23, 1'b1, 1'b1, expected[23] ^ 16'h8000, "msi_pairs", "SLOT_STATUS 23 with bit 1 of its MSI changed");
    expect_slot_status(33, 1'b1, 1'b1, msi_word(1'b0, 1'b1, 7), "msi_pairs", "SLOT_STATUS 33 of the running channel");
    expect_slot_status(29, 1'b0, 1'b0, expected[29], "msi_pairs", "SLOT_STATUS 29, tributary slot 15 of lane 1");
    check(chans[6].expect_msi == 1, "bench", "channel 6 not stopped by its MSI in the model");
    check_chan_status(6, 1, "msi_pairs");
    check_events(6, "msi_pairs");
    check_global("msi_pairs");
  endtask

  // Channels enabled with no slots beside running channels: one naming slot 11, whose JC
  // channel 4 takes, and one naming slot 0, whose JC channel 2 takes. Neither may
  // synchronize, start or count in three multiframes.
  task automatic test_empty_slots();
    int          empty [2] = '{7, 9};
    int          base;
    logic [31:0] data;
    add_channel(4, '{11}, 952, 1);
    add_channel(2, '{0}, 952, 1);
    setup_channel(4);
    setup_channel(2);
    expect_reg(REG_CHAN_CFG + 12'd4, 32'h8001_0B0B, 32'hFFFF_FFFF, "empty_slots", "CHAN_CFG 4");
    stream_start();
    base = gen_mf;
    wait_frame(base + 1, 0);
    wait_cycles(300);
    check_chan_status(4, 3, "empty_slots");

    foreach (empty[i]) begin
      chans[empty[i]] = new(empty[i], 952, 0);
      chans[empty[i]].enable();
    end
    reg_write(REG_CHAN_CFG + 12'd7, 32'h8000_0B0B);
    reg_write(REG_CHAN_CFG + 12'd9, 32'h8000_0000);
    wait_frame(base + 4, 1);
    foreach (empty[i]) begin
      expect_reg(REG_CHAN_STATUS + 12'(empty[i]), 32'h0000_0001, 32'hFFFF_FFFF, "empty_slots",
                 $sformatf("CHAN_STATUS %0d", empty[i]));
      expect_reg(REG_CHAN_GMP_ERR + 12'(empty[i]), 0, 32'hFFFF_FFFF, "empty_slots", $sformatf("CHAN_GMP_ERR %0d", empty[i]));
      expect_reg(REG_CHAN_CND + 12'(empty[i]), 0, 32'hFFFF_FFFF, "empty_slots", $sformatf("CHAN_CND %0d", empty[i]));
      expect_reg(REG_CHAN_CM + 12'(empty[i]), 0, 32'hFFFF_FFFF, "empty_slots", $sformatf("CHAN_CM %0d", empty[i]));
      expect_reg(REG_CHAN_EVENTS + 12'(empty[i]), 0, 32'hFFFF_FFFF, "empty_slots", $sformatf("CHAN_EVENTS %0d", empty[i]));
    end
    reg_read(REG_GLOBAL_STATUS, data);
    check(data[2], "empty_slots", $sformatf("GLOBAL_STATUS %h with two channels enabled and no slots", data));
    check_global("empty_slots");
    check_running(4, base + 1, "empty_slots");
    check_running(2, base + 1, "empty_slots");
    check_events(4, "empty_slots");
    check_events(2, "empty_slots");
    check_gmp_errors(4, "empty_slots");
  endtask

  // A core reset at several delays after a ring read of ID has been sent, so that some fall
  // after the core's answer and before the node has taken it. The answer must come as not
  // ready with zero data or as ID. Whether the answer registers hold under the reset is seen
  // only inside the design, by the probes of the reset probe runs.
  task automatic test_answer_reset();
    logic [55:0] frame;
    ring_frame_t response;
    int          done;
    done = 0;
    for (int delay = 4; delay <= 28; delay += 2) begin
      while (ring_busy)
        @(negedge ring_clk);
      ring_busy = 1'b1;
      ring_send(ring_request(1'b0, 0, REG_ID, '0));
      fork
        ring_receive(frame, 400);
        begin
          repeat (delay) @(posedge core_clk);
          @(negedge core_clk);
          reset_cycle = cycle;
          core_rst_n  = 1'b0;
          core_reset_model();
          wait_cycles(2);
          core_rst_n        = 1'b1;
          core_reset_settle = 2;
        end
      join
      ring_busy = 1'b0;
      response = ring_decode(frame);
      ring_responses++;
      if (response.status != RING_NOT_READY)
        ring_taken++;
      check(frame != '0 && response.response && response.hop == 0 && response.addr == REG_ID
            && ((response.status == RING_NOT_READY && response.data == 0)
                || (response.status == RING_DONE && response.data == ID_BASE + 32'(n_chan))), "answer_reset",
            $sformatf("read of ID with a core reset %0d core cycles after the request: response %h", delay, frame));
      done += response.status == RING_DONE;
      repeat (8) @(negedge ring_clk);
      expect_reg(REG_ID, ID_BASE + 32'(n_chan), 32'hFFFF_FFFF, "answer_reset", "ID after the reset");
    end
    $display("NOTE reads of ID across a core reset: %0d of 13 answered done", done);
  endtask

  // STATUS SUMMARY
  function automatic logic [3:0] model_summary();
    return status_summary(cfg_slot_used, msi_alarm, msi_mismatch, chans, align_losses);
  endfunction

  // Bits are given as {bit 4, bit 3, bit 2, bit 1}. The model must hold the state that the
  // step means to reach, so that no bit passes only because the model and the slice both miss it.
  task automatic check_summary(logic [3:0] intended, string what);
    int fails;
    check(model_summary() == intended, "bench",
          $sformatf("%s: model summary %b, the step means %b", what, model_summary(), intended));
    fails = fail_count;
    check_global("summary");
    if (fail_count != fails)
      $display("NOTE the GLOBAL_STATUS read above was taken %s", what);
  endtask

  function automatic void check_summary_value(logic [31:0] data, string group, string what);
    check(data[15:0] == {11'd0, model_summary(), bench_aligned}, group,
          $sformatf("%s: GLOBAL_STATUS %h, model bits 4:0 %b", what, data, {model_summary(), bench_aligned}));
  endfunction

  function automatic void clear_events_model(int chan);
    chans[chan].expect_overflow  = 0;
    chans[chan].expect_underflow = 0;
    chans[chan].expect_msi       = 0;
    chans[chan].expect_gmp_loss  = 0;
  endfunction

  // Each summary bit set and cleared by its cause, alone and with others, then a ring reset and
  // a core reset in traffic, each followed by a read as early as the slice takes one. The PSI
  // of slot pairs 1, 4, 15 and 19 comes in frames 1, 3, 15 and 19 of every multiframe.
  task automatic test_summary();
    int          last;
    int          base;
    int          status;
    int          tries;
    logic [31:0] data;
    last = n_chan - 1;
    set_msi_pairs('{1, 4, 0, 2, 3, 5, 6, 15, 7, 19});
    add_channel(12, '{2}, 952, 1);
    add_channel(5, '{8, 9}, 952, 1);
    add_channel(last, '{30}, 700, 2);
    add_channel(20, '{38}, 952, 1);
    check_summary(4'b0000, "before any configuration");

    // Slot 2 is used by a channel that stays disabled, so its mismatch squelches nothing
    msi_override[2] = msi_of(12) ^ 16'h2121;
    write_slots(12);
    setup_channel(5);
    check_summary(4'b0010, "with channel 5 enabled and not synchronized");
    stream_start();
    base = gen_mf;

    wait_frame(base, 2);
    check_summary(4'b0011, "after the wrong MSI of slot 2, before the JC of channel 5");
    wait_frame(base, 6);
    check_summary(4'b0001, "once channel 5 is synchronized");
    reg_write(REG_SLOT_STATUS + 12'd2, 32'h0000_0200);
    msi_alarm[2] = 1'b0;
    check_summary(4'b0001, "with the alarm of slot 2 cleared and its mismatch left");
    reg_write(REG_SLOT_CFG + 12'd2, 32'h0);
    cfg_slot_used[2] = 1'b0;
    check_summary(4'b0000, "with slot 2 no longer used");
    write_slots(12);
    check_summary(4'b0001, "with slot 2 used again and its mismatch held");
    msi_override[2] = -1;
    setup_channel(last);
    check_summary(4'b0011, "with the last channel enabled and slot 2 still mismatched");
    wait_frame(base, 17);
    check_summary(4'b0001, "once the last channel is synchronized");

    // Channels 5 and the last one run from base + 1
    wait_frame(base + 1, 2);
    check_summary(4'b0000, "after a matching MSI on slot 2");
    msi_override[9] = msi_of(5) ^ 16'h4444;
    wait_frame(base + 1, 5);
    check_summary(4'b0101, "after a wrong MSI squelched channel 5");

    // Ring reset alone, and a read whose first byte comes in cycle 4 after the release
    check_running(last, base + 1, "summary_reset");
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (3) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (2) @(negedge ring_clk);
    ring_access(1'b0, REG_GLOBAL_STATUS, '0, status, data);
    check(status == RING_DONE, "summary_reset", $sformatf("first read after a ring reset: status %0d", status));
    check_summary_value(data, "summary_reset", "first read after a ring reset");

    reg_write(REG_SLOT_STATUS + 12'd9, 32'h0000_0200);
    msi_alarm[9] = 1'b0;
    check_summary(4'b0101, "with the alarm of slot 9 cleared and its mismatch left");
    reg_write(REG_CHAN_EVENTS + 12'd5, 32'h0);
    clear_events_model(5);
    check_summary(4'b0001, "after CHAN_EVENTS of channel 5 was written");
    msi_override[9] = -1;
    setup_channel(20);
    check_summary(4'b0011, "with channel 20 enabled");
    disable_channel(20);
    check_summary(4'b0001, "with channel 20 disabled");
    enable_channel(20);
    check_summary(4'b0011, "with channel 20 enabled again");
    check(gen_mf == base + 1 && gen_frame < 14, "bench", "summary steps ran into frame 14");

    // A wrong MSI squelches the last channel in frame 15 and an OMFI error loses alignment in
    // frame 16, so that every cause is present
    msi_override[30] = msi_of(last) ^ 16'h1212;
    inj_omfi_mf    = base + 1;
    inj_omfi_frame = 16;
    inj_omfi_lane  = 1;
    wait_frame(base + 1, 17);
    check_summary(4'b1111, "with every cause present");
    reg_write(REG_GLOBAL_STATUS, 32'hFFFF_FFFF);
    check_summary(4'b1111, "after a write to GLOBAL_STATUS");
    expect_reg(REG_CFG_ERROR, 0, 32'hFFFF_FFFF, "summary", "CFG_ERROR after a write to GLOBAL_STATUS");

    // Core reset alone, with reads sent from inside it until one is taken
    fork
      core_reset(200);
      begin
        repeat (4) @(negedge ring_clk);
        tries = 0;
        do begin
          ring_access(1'b0, REG_GLOBAL_STATUS, '0, status, data);
          tries++;
        end while (status == RING_NOT_READY && tries < 100);
        check(status == RING_DONE && tries > 1, "summary_reset",
              $sformatf("first read after a core reset: status %0d after %0d tries", status, tries));
        check_summary_value(data, "summary_reset", "first read after a core reset");
      end
    join
    check(gen_mf == base + 1 && gen_frame < 19, "bench", "core reset ran into frame 19");

    // Alignment comes back at the next rx_somf, and is lost again by an OMFI error in frame 2
    wait_frame(base + 2, 1);
    setup_channel(20);
    check_summary(4'b0010, "with channel 20 enabled after the core reset");
    inj_omfi_mf    = base + 2;
    inj_omfi_frame = 2;
    inj_omfi_lane  = 0;
    wait_frame(base + 2, 3);
    check_summary(4'b1010, "after an alignment loss with channel 20 not synchronized");
    reg_write(REG_ALIGN_LOSS, 32'h0);
    align_losses = 0;
    check_summary(4'b0010, "after ALIGN_LOSS was written, with alignment still lost");
    disable_channel(20);
    check_summary(4'b0000, "with every cause removed");
  endtask

  initial begin : main
    string tests [$];
    int    from;
    bench_started = 1'b0;
    bench_init();
    model_selftest();
    bench_start();

    // A run may hold several tests, separated by commas. Each test after the first starts
    // from a core reset, apart from density_step, which goes on with the channels of full_rate.
    from = 0;
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name[i] == ",") begin
        tests.push_back(test_name.substr(from, i - 1));
        from = i + 1;
      end
    foreach (tests[i]) begin
      if (i > 0 && !(tests[i] == "density_step" && tests[i - 1] == "full_rate"))
        bench_restart();
      if (tests.size() > 1)
        $display("NOTE test %s from %0t in multiframe %0d", tests[i], $realtime, gen_mf);
      case (tests[i])
        "workload":         test_workload();
        "burst":            test_burst();
        "wide77":           test_wide(VALID_BURST);
        "wide100":          test_wide(VALID_FULL);
        "single":           test_single();
        "config":           test_config();
        "squelch":          test_squelch();
        "align":            test_align();
        "core_reset":       test_core_reset();
        "status_reset":     test_status_reset();
        "ring_reset":       test_ring_reset();
        "reset_race":       test_reset_race();
        "reset_phase":      test_reset_phase();
        "ring_reset_short": test_ring_reset_short();
        "full_rate":        test_full_rate();
        "density_step":     test_density_step();
        "jc_layout":        test_jc_layout();
        "fill_limit":       test_fill_limit();
        "empty_channel":    test_empty_channel();
        "summary":          test_summary();
        "loop":             test_loop();
        "reset_values":     test_reset_values();
        "reset_toggle":     test_reset_toggle();
        "channels":         test_channels();
        "pairs":            test_pairs();
        "all_channels":     test_all_channels();
        "gmp_op":           test_gmp_op();
        "msi_pairs":        test_msi_pairs();
        "empty_slots":      test_empty_slots();
        "answer_reset":     test_answer_reset();
        "event_saturation": test_event_saturation();
        "reenable_gap":     test_reenable_gap();
        default:            check(0, "bench", {"unknown test ", tests[i]});
      endcase
    end
    finish_run();
  end

endmodule
