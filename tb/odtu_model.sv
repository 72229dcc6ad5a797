package odtu_model;

  // FRAME GEOMETRY
  localparam int ROW_WORDS     = 239;
  localparam int PAYLOAD_WORDS = 238;
  localparam int ROWS          = 4;
  localparam int MF_FRAMES     = 20;
  localparam int ROUNDS        = 952;
  localparam int N_SLOT        = 40;
  localparam int FRAME_WORDS   = ROWS * PAYLOAD_WORDS;            // 952 payload words a lane
  localparam int MF_VALID      = MF_FRAMES * ROWS * ROW_WORDS;    // 19120 valid cycles
  localparam int MAX_MF        = 64;

  // REGISTER MAP
  localparam logic [11:0] REG_ID            = 12'h000;
  localparam logic [11:0] REG_GLOBAL_STATUS = 12'h001;
  localparam logic [11:0] REG_ALIGN_LOSS    = 12'h002;
  localparam logic [11:0] REG_LOOP_CFG      = 12'h003;
  localparam logic [11:0] REG_CFG_ERROR     = 12'h004;
  localparam logic [11:0] REG_SLOT_CFG      = 12'h100;
  localparam logic [11:0] REG_SLOT_STATUS   = 12'h140;
  localparam logic [11:0] REG_SLOT_JC_A     = 12'h180;
  localparam logic [11:0] REG_SLOT_JC_B     = 12'h1C0;
  localparam logic [11:0] REG_CHAN_CFG      = 12'h200;
  localparam logic [11:0] REG_CHAN_STATUS   = 12'h240;
  localparam logic [11:0] REG_CHAN_RATE     = 12'h280;
  localparam logic [11:0] REG_CHAN_CM       = 12'h2C0;
  localparam logic [11:0] REG_CHAN_CND      = 12'h300;
  localparam logic [11:0] REG_CHAN_EVENTS   = 12'h340;
  localparam logic [11:0] REG_CHAN_GMP_ERR  = 12'h380;
  localparam logic [31:0] ID_BASE           = 32'h0D7C_0100;
  localparam logic [31:0] LOOP_CFG_RESET    = 32'h0000_0408;

  // PROBES
  // Checkers that a separate file binds into the design count here, so that the bench, which
  // never looks inside the design, can report them. Without that file all stay at zero.
  int     probe_count;
  int     probe_failures;
  longint probe_requests;              // ring requests handed to the core
  longint probe_accesses;              // register accesses that the core performed

  // RING STATUS
  localparam int RING_DONE      = 0;
  localparam int RING_NOT_READY = 1;
  localparam int RING_NO_REG    = 2;

  // GMP CHANGES, ROWS OF G.709 ANNEX D TABLE D.3
  localparam int CHANGE_NONE = 0;
  localparam int CHANGE_INC1 = 1;
  localparam int CHANGE_DEC1 = 2;
  localparam int CHANGE_INC2 = 3;
  localparam int CHANGE_DEC2 = 4;
  localparam int CHANGE_NEW  = 5;

  // JC corruptions a source can apply
  localparam int JC_CLEAN      = 0;
  localparam int JC_CRC6_BIT   = 1;   // one CRC-6 bit of JC3 inverted, both octets still valid
  localparam int JC_JC1_BIT    = 2;   // one C bit of JC1 inverted, JC2 still valid
  localparam int JC_JC2_BIT    = 3;   // one C bit of JC2 inverted, JC1 still valid
  localparam int JC_BOTH_BITS  = 4;   // one C bit in each of JC1 and JC2 inverted
  localparam int JC_CRC9_BIT   = 5;   // one CRC-9 bit of JC6 inverted
  localparam int JC_PARITY_BIT = 6;   // RES bit of JC5 inverted, so OP fails
  localparam int JC_BAD_CHANGE = 7;   // good CRC-6, II set, inversion pattern of no row
  localparam int JC_SPLIT      = 8;   // bad CRC-6, JC1 and JC2 each valid for a different row
  localparam int JC_JC1_AT     = 16;  // 16 + b: bit b of JC1 inverted (b from 0 to 5)
  localparam int JC_JC2_AT     = 24;  // 24 + b: bit b of JC2 inverted (b from 0 to 5)

  // Bit 1 of JC4, JC5 and JC6 as {RES, RES, OP}, odd in total when good
  localparam logic [2:0] OH_BITS_G709 = 3'b001;

  // C1 is bit 9
  function automatic logic [9:0] change_mask(int change);
    case (change)
      CHANGE_INC1: return 10'b10_1010_1010;
      CHANGE_DEC1: return 10'b10_0101_1001;
      CHANGE_INC2: return 10'b01_0110_0101;
      CHANGE_DEC2: return 10'b01_1001_0110;
      default:     return 10'b00_0000_0000;
    endcase
  endfunction

  // {II, DI}
  function automatic logic [1:0] change_flags(int change);
    case (change)
      CHANGE_INC1, CHANGE_INC2: return 2'b10;
      CHANGE_DEC1, CHANGE_DEC2: return 2'b01;
      CHANGE_NEW:               return 2'b11;
      default:                  return 2'b00;
    endcase
  endfunction

  function automatic int change_delta(int change);
    case (change)
      CHANGE_INC1: return 1;
      CHANGE_DEC1: return -1;
      CHANGE_INC2: return 2;
      CHANGE_DEC2: return -2;
      default:     return 0;
    endcase
  endfunction

  function automatic int change_for(int cm_prev, int cm_next);
    case (cm_next - cm_prev)
      0:       return CHANGE_NONE;
      1:       return CHANGE_INC1;
      -1:      return CHANGE_DEC1;
      2:       return CHANGE_INC2;
      -2:      return CHANGE_DEC2;
      default: return CHANGE_NEW;
    endcase
  endfunction

  // CRCS
  function automatic logic [5:0] crc6(logic [11:0] bits);
    logic [5:0] rem;
    logic       feedback;
    rem = '0;
    for (int i = 11; i >= 0; i--) begin
      feedback = bits[i] ^ rem[5];
      rem = {rem[4:0], 1'b0};
      if (feedback)
        rem = rem ^ 6'b00_1101;
    end
    return rem;
  endfunction

  function automatic logic [8:0] crc9(logic [17:0] bits);
    logic [8:0] rem;
    logic       feedback;
    rem = '0;
    for (int i = 17; i >= 0; i--) begin
      feedback = bits[i] ^ rem[8];
      rem = {rem[7:0], 1'b0};
      if (feedback)
        rem = rem ^ 9'b0_0000_1101;
    end
    return rem;
  endfunction

  // JUSTIFICATION CONTROL
  typedef struct packed {
    logic [7:0] jc1;
    logic [7:0] jc2;
    logic [7:0] jc3;
    logic [7:0] jc4;
    logic [7:0] jc5;
    logic [7:0] jc6;
  } jc_t;

  function automatic jc_t jc_pack(logic [9:0] c, logic [1:0] flags, logic [17:0] sigma,
                                  logic [2:0] oh_bits = OH_BITS_G709);
    jc_t        jc;
    logic [5:0] crc_c;
    logic [8:0] crc_d;
    crc_c  = crc6({c, flags});
    crc_d  = crc9(sigma);
    jc.jc1 = {sigma[10:9], c[9:4]};
    jc.jc2 = {sigma[1:0], c[3:0], flags};
    jc.jc3 = {crc_d[1:0], crc_c};
    jc.jc4 = {oh_bits[2], sigma[17:11]};
    jc.jc5 = {oh_bits[1], sigma[8:2]};
    jc.jc6 = {oh_bits[0], crc_d[8:2]};
    return jc;
  endfunction

  function automatic jc_t jc_encode(int cm_prev, int change, int cm_next, logic [17:0] sigma,
                                    logic [2:0] oh_bits = OH_BITS_G709);
    logic [9:0] c;
    if (change == CHANGE_NEW)
      c = cm_next[9:0];
    else
      c = cm_prev[9:0] ^ change_mask(change);
    return jc_pack(c, change_flags(change), sigma, oh_bits);
  endfunction

  function automatic jc_t jc_corrupt(jc_t jc, int kind, int cm_prev);
    jc_t out;
    out = jc;
    case (kind)
      JC_CRC6_BIT:   out.jc3[2] = ~out.jc3[2];
      JC_JC1_BIT:    out.jc1[1] = ~out.jc1[1];
      JC_JC2_BIT:    out.jc2[4] = ~out.jc2[4];
      JC_BOTH_BITS: begin
        out.jc1[0] = ~out.jc1[0];
        out.jc2[3] = ~out.jc2[3];
      end
      JC_CRC9_BIT:   out.jc6[3] = ~out.jc6[3];
      JC_PARITY_BIT: out.jc5[7] = ~out.jc5[7];
      JC_BAD_CHANGE: begin
        logic [17:0] sigma;
        sigma = {jc.jc4[6:0], jc.jc1[7:6], jc.jc5[6:0], jc.jc2[7:6]};
        out = jc_pack(cm_prev[9:0] ^ 10'b00_0000_0011, 2'b10, sigma, {jc.jc4[7], jc.jc5[7], jc.jc6[7]});
      end
      JC_SPLIT: begin
        logic [9:0] high;
        logic [9:0] low;
        high = cm_prev[9:0] ^ change_mask(CHANGE_INC1);
        low  = cm_prev[9:0] ^ change_mask(CHANGE_DEC1);
        out.jc1[5:0] = high[9:4];
        out.jc2[5:0] = {low[3:0], change_flags(CHANGE_DEC1)};
        if (crc6({out.jc1[5:0], out.jc2[5:0]}) == out.jc3[5:0])
          out.jc3[0] = ~out.jc3[0];
      end
      default: begin
        if (kind >= JC_JC1_AT && kind < JC_JC1_AT + 6)
          out.jc1[kind - JC_JC1_AT] = ~out.jc1[kind - JC_JC1_AT];
        if (kind >= JC_JC2_AT && kind < JC_JC2_AT + 6)
          out.jc2[kind - JC_JC2_AT] = ~out.jc2[kind - JC_JC2_AT];
      end
    endcase
    return out;
  endfunction

  function automatic logic [17:0] jc_sigma(jc_t jc);
    return {jc.jc4[6:0], jc.jc1[7:6], jc.jc5[6:0], jc.jc2[7:6]};
  endfunction

  // GMP ENTITIES
  function automatic bit is_data_round(int round, int cm);
    return (((round + 1) * cm) % ROUNDS) < cm;
  endfunction

  function automatic int next_data_round(int round, int cm);
    for (int r = round; r < ROUNDS; r++)
      if (is_data_round(r, cm))
        return r;
    return -1;
  endfunction

  function automatic int data_rounds(int cm);
    int count;
    count = 0;
    for (int r = 0; r < ROUNDS; r++)
      count += is_data_round(r, cm);
    return count;
  endfunction

  // PAYLOAD WORDS
  function automatic logic [63:0] mix64(logic [63:0] key);
    logic [63:0] x;
    x = key * 64'h9E37_79B9_7F4A_7C15;
    x = x ^ (x >> 31);
    x = x * 64'hBF58_476D_1CE4_E5B9;
    x = x ^ (x >> 29);
    return x;
  endfunction

  localparam logic [7:0] MARK_DATA   = 8'hD5;
  localparam logic [7:0] MARK_STUFF  = 8'h5A;
  localparam logic [7:0] MARK_UNUSED = 8'h0F;

  function automatic logic [127:0] payload_word(logic [7:0] mark, int chan, int mf, int round, int pos);
    logic [63:0] head;
    head = {mark, 2'b00, chan[5:0], mf[15:0], 6'b0, round[9:0], 2'b00, pos[5:0], 8'h3C};
    return {head, mix64(head)};
  endfunction

  function automatic logic [127:0] data_word(int chan, int mf, int round, int pos);
    return payload_word(MARK_DATA, chan, mf, round, pos);
  endfunction

  typedef struct {
    bit ok;
    int chan;
    int mf;
    int round;
    int pos;
  } word_id_t;

  function automatic word_id_t word_decode(logic [127:0] word);
    word_id_t id;
    id.chan  = int'(word[117:112]);
    id.mf    = int'(word[111:96]);
    id.round = int'(word[89:80]);
    id.pos   = int'(word[77:72]);
    id.ok    = word[127:120] == MARK_DATA && word == data_word(id.chan, id.mf, id.round, id.pos);
    return id;
  endfunction

  // RING FRAMES
  typedef struct {
    bit          response;
    bit          write;
    int          status;
    int          hop;
    logic [11:0] addr;
    logic [31:0] data;
    logic [7:0]  byte1_high;
  } ring_frame_t;

  function automatic logic [55:0] ring_encode(ring_frame_t f);
    return {f.response, f.write, f.status[1:0], f.hop[3:0], f.byte1_high[3:0], f.addr, f.data};
  endfunction

  function automatic ring_frame_t ring_decode(logic [55:0] bytes);
    ring_frame_t f;
    f.response   = bytes[55];
    f.write      = bytes[54];
    f.status     = int'(bytes[53:52]);
    f.hop        = int'(bytes[51:48]);
    f.byte1_high = {4'b0, bytes[47:44]};
    f.addr       = bytes[43:32];
    f.data       = bytes[31:0];
    return f;
  endfunction

  function automatic logic [55:0] ring_request(bit write, int hop, logic [11:0] addr, logic [31:0] data);
    ring_frame_t f;
    f.response   = 1'b0;
    f.write      = write;
    f.status     = 0;
    f.hop        = hop;
    f.addr       = addr;
    f.data       = data;
    f.byte1_high = 8'h00;
    return ring_encode(f);
  endfunction

  // LOOP
  function automatic longint feed_forward(int cm, int ts, int cnd, longint period);
    longint w2;
    longint k;
    w2 = 2 * longint'(cm) * longint'(ts) + longint'(cnd);
    k  = (64'd1 << 40) / period;
    return (w2 * k) >>> 17;
  endfunction

  // Rate word of a channel that goes on, with its integrator
  localparam longint INTEG_LIMIT = 64'd1 << 22;
  localparam longint RATE_MAX    = (64'd1 << 25) - 1;

  function automatic longint loop_rate(longint feed, longint integ, longint error, int kp, int ki,
                                       output longint integ_next);
    longint rate;
    integ_next = integ + error * (64'sd1 << ki);
    if (integ_next > INTEG_LIMIT)
      integ_next = INTEG_LIMIT;
    if (integ_next < -INTEG_LIMIT)
      integ_next = -INTEG_LIMIT;
    rate = feed + integ_next + error * (64'sd1 << kp);
    if (rate < 0)
      rate = 0;
    if (rate > RATE_MAX)
      rate = RATE_MAX;
    return rate;
  endfunction

  // GMP SINK
  class gmp_sink;
    int          cm;
    bit          synced;
    int          crc6_errors;
    int          crc9_errors;
    logic [17:0] sigma;
    bit          sigma_last;     // accepted in the previous multiframe
    bit          sigma_seen;
    int          cnd;

    function new();
      restart();
      crc6_errors = 0;
      crc9_errors = 0;
    endfunction

    function void restart();
      cm         = 0;
      synced     = 0;
      sigma      = '0;
      sigma_last = 0;
      sigma_seen = 0;
      cnd        = 0;
    endfunction

    // Returns 1 when the sink loses synchronization on this JC.
    function bit decode_cm(jc_t jc);
      logic [9:0] c;
      logic [1:0] flags;
      bit         good;
      int         row;
      int         row1;
      int         row2;
      int         next;
      c     = {jc.jc1[5:0], jc.jc2[5:2]};
      flags = jc.jc2[1:0];
      good  = crc6({c, flags}) == jc.jc3[5:0];
      if (!good)
        crc6_errors++;

      if (!synced) begin
        if (good && flags[1] == flags[0] && c <= 10'd952) begin
          cm     = int'(c);
          synced = 1;
        end
        return 0;
      end

      if (good && flags[1] == flags[0]) begin
        next = int'(c);
      end else if (good) begin
        row = -1;
        for (int k = CHANGE_INC1; k <= CHANGE_DEC2; k++)
          if ((c ^ cm[9:0]) == change_mask(k) && flags == change_flags(k))
            row = k;
        if (row < 0) begin
          synced = 0;
          return 1;
        end
        next = cm + change_delta(row);
      end else begin
        row1 = -1;
        row2 = -1;
        for (int k = CHANGE_NONE; k <= CHANGE_DEC2; k++) begin
          logic [9:0] expect_c;
          expect_c = cm[9:0] ^ change_mask(k);
          if (c[9:4] == expect_c[9:4])
            row1 = k;
          if ({c[3:0], flags} == {expect_c[3:0], change_flags(k)})
            row2 = k;
        end
        if ((row1 < 0 && row2 < 0) || (row1 >= 0 && row2 >= 0 && row1 != row2)) begin
          synced = 0;
          return 1;
        end
        row  = row1 >= 0 ? row1 : row2;
        next = cm + change_delta(row);
      end

      if (next < 0 || next > 952) begin
        synced = 0;
        return 1;
      end
      cm = next;
      return 0;
    endfunction

    function void decode_sigma(jc_t jc, int ts);
      logic [17:0] rx;
      logic [8:0]  crc_rx;
      logic [17:0] diff;
      bit          good;
      rx     = jc_sigma(jc);
      crc_rx = {jc.jc6[6:0], jc.jc3[7:6]};
      good   = crc9(rx) == crc_rx && (jc.jc4[7] ^ jc.jc5[7] ^ jc.jc6[7]);
      if (!good) begin
        crc9_errors++;
        cnd        = 0;
        sigma_last = 0;
        return;
      end
      diff       = rx - sigma;
      cnd        = (sigma_last && diff < 18'(2 * ts)) ? int'(diff) : 0;
      sigma      = rx;
      sigma_last = 1;
      sigma_seen = 1;
    endfunction
  endclass

  // EVENT COUNTS
  // CHAN_EVENTS holds each count at 255
  function automatic logic [7:0] event_count(int events);
    return events > 255 ? 8'hFF : 8'(events);
  endfunction

  // CHANNEL
  // Source side and expected slice side of one LO ODU. Multiframes are counted from the
  // first one that the bench sends after power-up and never restart.
  localparam int STATE_DISABLED = 0;
  localparam int STATE_WAITING  = 1;
  localparam int STATE_ACTIVE   = 2;

  class odtu_chan;
    int          num;
    int          ts;
    int          slots[$];
    bit          enabled;
    int          state;
    int          start_mf;
    int          cm_use;
    bit          integ_known;          // loop integrator followed since the last start
    longint      integ;

    int          cm_src[MAX_MF];
    int          change_src[MAX_MF];  // encoding forced for the JC sent in a multiframe, -1 automatic
    int          jc_error[MAX_MF];
    bit          sigma_bad[MAX_MF];    // one CRC-9 bit inverted on top
    logic [17:0] sigma_src[MAX_MF];
    logic [2:0]  oh_src[MAX_MF];       // bit 1 of JC4, JC5 and JC6

    gmp_sink     sink;
    int          expect_overflow;
    int          expect_underflow;
    int          expect_msi;
    int          expect_gmp_loss;

    function new(int num, int cm, int sigma_step);
      this.num = num;
      ts       = 0;
      enabled  = 0;
      state    = STATE_DISABLED;
      start_mf = -1;
      cm_use   = 0;
      integ_known = 0;
      integ    = 0;
      sink     = new();
      expect_overflow  = 0;
      expect_underflow = 0;
      expect_msi       = 0;
      expect_gmp_loss  = 0;
      for (int m = 0; m < MAX_MF; m++) begin
        cm_src[m]     = cm;
        change_src[m] = -1;
        jc_error[m]   = JC_CLEAN;
        sigma_bad[m]  = 1'b0;
        sigma_src[m]  = 18'(1000 * num + m * sigma_step);
        oh_src[m]     = OH_BITS_G709;
      end
    endfunction

    function void set_slots(int list[$]);
      slots = list;
      slots.sort();
      ts = slots.size();
    endfunction

    function int first_slot();
      return slots[0];
    endfunction

    function int last_slot();
      return slots[ts - 1];
    endfunction

    function logic [31:0] events_word();
      return {event_count(expect_gmp_loss), event_count(expect_msi), event_count(expect_underflow),
              event_count(expect_overflow)};
    endfunction

    function int pos_of(int slot);
      foreach (slots[i])
        if (slots[i] == slot)
          return i;
      return -1;
    endfunction

    // JC sent in multiframe m announces the Cm of m + 1 against that of m
    function jc_t source_jc(int mf);
      int  m;
      int  n;
      int  change;
      jc_t jc;
      m      = mf % MAX_MF;
      n      = (mf + 1) % MAX_MF;
      change = change_src[m] >= 0 ? change_src[m] : change_for(cm_src[m], cm_src[n]);
      jc     = jc_encode(cm_src[m], change, cm_src[n], sigma_src[m], oh_src[m]);
      jc     = jc_corrupt(jc, jc_error[m], cm_src[m]);
      if (sigma_bad[m])
        jc = jc_corrupt(jc, JC_CRC9_BIT, cm_src[m]);
      return jc;
    endfunction

    function void enable();
      enabled = 1;
      state   = STATE_WAITING;
      sink.restart();
    endfunction

    function void disable_chan();
      enabled = 0;
      state   = STATE_DISABLED;
    endfunction

    // Called as the JC of the highest slot arrives; returns 1 on a loss of synchronization.
    function bit receive_jc(jc_t jc);
      bit lost;
      if (!enabled || ts == 0)
        return 0;
      lost = sink.decode_cm(jc);
      sink.decode_sigma(jc, ts);
      return lost;
    endfunction

    // Data word that follows (mf, round, pos) in the source's order
    function void next_word(int mf, int round, int pos, output int nmf, output int nround, output int npos);
      int r;
      if (pos + 1 < ts) begin
        nmf    = mf;
        nround = round;
        npos   = pos + 1;
        return;
      end
      npos = 0;
      nmf  = mf;
      r    = next_data_round(round + 1, cm_src[mf % MAX_MF]);
      while (r < 0) begin
        nmf++;
        r = next_data_round(0, cm_src[nmf % MAX_MF]);
      end
      nround = r;
    endfunction

    function int first_round(int mf);
      return next_data_round(0, cm_src[mf % MAX_MF]);
    endfunction
  endclass

  // MSI OF A TRIBUTARY SLOT
  // Bit 1 availability and bit 9 occupation of G.709, with the tributary port in bits 2 to 8
  // and 10 to 16. MSI bit 1 is bit 15 here.
  function automatic logic [15:0] msi_word(bit unavailable, bit allocated, int port);
    return {unavailable, port[13:7], allocated, port[6:0]};
  endfunction

  function automatic logic [31:0] slot_cfg_word(bit used, logic [15:0] msi, int next, int chan);
    return {used, 1'b0, msi, 6'(next), 2'b00, 6'(chan)};
  endfunction

  function automatic logic [31:0] slot_status_word(bit alarm, bit mismatch, logic [15:0] msi);
    return {2'b00, msi, 4'b0000, alarm, mismatch, 8'h00};
  endfunction

  // STATUS SUMMARY
  // GLOBAL_STATUS bits 4:1 from the same state that the slot, channel and alignment registers show
  function automatic logic [3:0] status_summary(bit slot_used [N_SLOT], bit msi_alarm [N_SLOT],
                                                bit msi_mismatch [N_SLOT], odtu_chan chans [64], int align_losses);
    logic [3:0] summary;
    summary = '0;
    for (int s = 0; s < N_SLOT; s++)
      if (slot_used[s] && (msi_alarm[s] || msi_mismatch[s]))
        summary[0] = 1'b1;
    foreach (chans[c]) begin
      if (chans[c] == null)
        continue;
      if (chans[c].enabled && !chans[c].sink.synced)
        summary[1] = 1'b1;
      if (chans[c].expect_overflow != 0 || chans[c].expect_underflow != 0 || chans[c].expect_msi != 0
          || chans[c].expect_gmp_loss != 0)
        summary[2] = 1'b1;
    end
    summary[3] = align_losses != 0;
    return summary;
  endfunction

endpackage
