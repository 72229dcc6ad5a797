// Register file of the slice in the core clock domain.
module odtu_regs
  import odtu_pkg::*;
#(
  parameter int N_CHAN = 40
) (
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              scan_en,

  // ACCESS
  input  logic                              access_valid,     // pulse
  input  logic                              access_write,
  input  logic [REG_ADDR_BITS-1:0]          access_addr,
  input  logic [REG_DATA_BITS-1:0]          access_wdata,
  output logic                              access_done,      // pulse
  output logic [1:0]                        access_status,
  output logic [REG_DATA_BITS-1:0]          access_rdata,

  // CONFIGURATION
  output logic [N_SLOT-1:0]                 cfg_slot_used,
  output logic [N_SLOT-1:0][5:0]            cfg_slot_chan,
  output logic [N_SLOT-1:0][5:0]            cfg_slot_next,
  output logic [N_SLOT-1:0][15:0]           cfg_slot_msi,
  output logic [N_CHAN-1:0]                 cfg_chan_enable,
  output logic [N_CHAN-1:0][5:0]            cfg_chan_first,
  output logic [N_CHAN-1:0][5:0]            cfg_chan_last,
  output logic [N_CHAN-1:0][5:0]            cfg_chan_ts,
  output logic [3:0]                        loop_kp,
  output logic [3:0]                        loop_ki,

  // DATAPATH STATUS
  input  logic                              aligned,
  input  logic                              align_loss,
  input  logic [N_SLOT-1:0][15:0]           msi_rx,
  input  logic [N_SLOT-1:0]                 msi_bad,
  input  logic [N_SLOT-1:0]                 msi_alarm_set,
  input  logic [N_SLOT-1:0][47:0]           jc_bytes,
  input  logic [N_CHAN-1:0][1:0]            chan_state,
  input  logic [N_CHAN-1:0][8:0]            chan_fill,
  input  logic [N_CHAN-1:0][CM_BITS-1:0]    chan_cm_active,
  input  logic [N_CHAN-1:0]                 ev_overflow,
  input  logic [N_CHAN-1:0]                 ev_underflow,
  input  logic [N_CHAN-1:0]                 ev_msi,
  input  logic [N_CHAN-1:0]                 ev_sync_loss,

  // GMP AND LOOP STATUS
  input  logic [N_CHAN-1:0][CM_BITS-1:0]    gmp_cm,
  input  logic [N_CHAN-1:0]                 gmp_sync,
  input  logic [N_CHAN-1:0][6:0]            gmp_cnd,
  input  logic [N_CHAN-1:0][RATE_BITS-1:0]  rate,
  input  logic [15:0]                       period,

  // GMP CONTEXT
  output logic                              ctx_request,      // pulse
  output logic                              ctx_clear,
  output logic [5:0]                        ctx_chan,
  input  logic                              ctx_ack,          // pulse
  input  logic [CND_BITS-1:0]               ctx_sigma,
  input  logic [15:0]                       ctx_crc6_errors,
  input  logic [15:0]                       ctx_crc9_errors
);

  localparam logic [31:0] ID_VALUE = 32'h0D7C_0100 + 32'(N_CHAN);

  // ADDRESS GROUPS
  localparam logic [5:0] GROUP_GLOBAL      = 6'h00;
  localparam logic [5:0] GROUP_SLOT_CFG    = 6'h04;
  localparam logic [5:0] GROUP_SLOT_STATUS = 6'h05;
  localparam logic [5:0] GROUP_SLOT_JC_A   = 6'h06;
  localparam logic [5:0] GROUP_SLOT_JC_B   = 6'h07;
  localparam logic [5:0] GROUP_CHAN_CFG    = 6'h08;
  localparam logic [5:0] GROUP_CHAN_STATUS = 6'h09;
  localparam logic [5:0] GROUP_CHAN_RATE   = 6'h0A;
  localparam logic [5:0] GROUP_CHAN_CM     = 6'h0B;
  localparam logic [5:0] GROUP_CHAN_CND    = 6'h0C;
  localparam logic [5:0] GROUP_CHAN_EVENTS = 6'h0D;
  localparam logic [5:0] GROUP_CHAN_ERR    = 6'h0E;

  typedef enum logic [1:0] {
    IDLE,
    SELECT,
    APPLY,
    CONTEXT
  } stage_t;

  // DECODE
  stage_t                   stage;
  logic [5:0]               group;
  logic [5:0]               index;
  logic                     write;
  logic [31:0]              wdata;
  logic [28:0]              wdata_used;                 // bits 31, 29:8 and 5:0
  logic                     listed;
  logic                     listed_next;
  logic [5:0]               access_group;
  logic [5:0]               access_index;

  assign wdata        = {wdata_used[28], 1'b0, wdata_used[27:6], 2'd0, wdata_used[5:0]};
  assign access_group = access_addr[11:6];
  assign access_index = access_addr[5:0];

  always_comb begin
    case (access_group)
      GROUP_GLOBAL: begin
        listed_next = access_index <= 6'd4;
      end
      GROUP_SLOT_CFG,
      GROUP_SLOT_STATUS,
      GROUP_SLOT_JC_A,
      GROUP_SLOT_JC_B: begin
        listed_next = access_index < 6'(N_SLOT);
      end
      GROUP_CHAN_CFG,
      GROUP_CHAN_STATUS,
      GROUP_CHAN_RATE,
      GROUP_CHAN_CM,
      GROUP_CHAN_CND,
      GROUP_CHAN_EVENTS,
      GROUP_CHAN_ERR: begin
        listed_next = access_index < 6'(N_CHAN);
      end
      default: begin
        listed_next = 1'b0;
      end
    endcase
  end

  // STATUS AND COUNTER STATE
  logic                     cfg_error;
  logic [15:0]              align_loss_count;
  logic [N_SLOT-1:0]        msi_alarm;
  logic [N_CHAN-1:0][31:0]  events;

  // STATUS SUMMARY
  logic [3:0]               summary;

  odtu_status_summary #(
    .N_CHAN (N_CHAN)
  ) u_summary (
    .slot_used        (cfg_slot_used),
    .msi_alarm        (msi_alarm),
    .msi_bad          (msi_bad),
    .chan_enable      (cfg_chan_enable),
    .gmp_sync         (gmp_sync),
    .events           (events),
    .align_loss_count (align_loss_count),
    .summary          (summary)
  );

  // READ SELECT
  logic [31:0]              read_value;

  always_comb begin
    read_value = '0;
    case (group)
      GROUP_GLOBAL: begin
        case (index[2:0])
          3'd0:    read_value = ID_VALUE;
          3'd1:    read_value = {period, 11'd0, summary, aligned};
          3'd2:    read_value = {16'd0, align_loss_count};
          3'd3:    read_value = {20'd0, loop_ki, 4'd0, loop_kp};
          default: read_value = {31'd0, cfg_error};
        endcase
      end
      GROUP_SLOT_CFG: begin
        read_value = {cfg_slot_used[index], 1'b0, cfg_slot_msi[index], cfg_slot_next[index], 2'd0, cfg_slot_chan[index]};
      end
      GROUP_SLOT_STATUS: begin
        read_value = {2'd0, msi_rx[index], 4'd0, msi_alarm[index], msi_bad[index], 8'd0};
      end
      GROUP_SLOT_JC_A: begin
        read_value = {8'd0, jc_bytes[index][47:24]};
      end
      GROUP_SLOT_JC_B: begin
        read_value = {8'd0, jc_bytes[index][23:0]};
      end
      GROUP_CHAN_CFG: begin
        read_value = {cfg_chan_enable[index], 9'd0, cfg_chan_ts[index], 2'd0, cfg_chan_last[index], 2'd0, cfg_chan_first[index]};
      end
      GROUP_CHAN_STATUS: begin
        read_value = {7'd0, chan_fill[index], 13'd0, gmp_sync[index], chan_state[index]};
      end
      GROUP_CHAN_RATE: begin
        read_value = {7'd0, rate[index]};
      end
      GROUP_CHAN_CM: begin
        read_value = {6'd0, chan_cm_active[index], 6'd0, gmp_cm[index]};
      end
      GROUP_CHAN_EVENTS: begin
        read_value = events[index];
      end
      default: begin
        read_value = '0;
      end
    endcase
  end

  // WRITE CHECKS
  // A slot's table may change only while neither its present nor its new channel is enabled.
  logic [5:0]               old_chan;
  logic                     old_chan_live;
  logic                     new_chan_live;

  assign old_chan      = cfg_slot_chan[index];
  assign old_chan_live = cfg_slot_used[index] && (old_chan < 6'(N_CHAN)) && cfg_chan_enable[old_chan];
  assign new_chan_live = wdata[31] && (wdata[5:0] < 6'(N_CHAN)) && cfg_chan_enable[wdata[5:0]];

  // ACCESS SEQUENCE
  logic [31:0]              read_held;
  logic                     slot_locked_held;
  logic                     chan_live_held;
  logic                     context_access;

  assign context_access = listed && ((group == GROUP_CHAN_ERR) || (group == GROUP_CHAN_CND && !write));

  always_ff @(posedge clk) begin
    if (rst) begin
      stage            <= IDLE;
      group            <= '0;
      index            <= '0;
      write            <= 1'b0;
      wdata_used       <= '0;
      listed           <= 1'b0;
      read_held        <= '0;
      slot_locked_held <= 1'b0;
      chan_live_held   <= 1'b0;
      ctx_request      <= 1'b0;
      ctx_clear        <= 1'b0;
      ctx_chan         <= '0;
      access_done      <= 1'b0;
    end else begin
      ctx_request <= 1'b0;
      access_done <= 1'b0;
      case (stage)
        IDLE: begin
          if (access_valid) begin
            group  <= access_group;
            index  <= access_index;
            write  <= access_write;
            wdata_used <= {access_wdata[31], access_wdata[29:8], access_wdata[5:0]};
            listed <= listed_next;
            stage  <= SELECT;
          end
        end

        SELECT: begin
          read_held        <= read_value;
          slot_locked_held <= old_chan_live || new_chan_live;
          chan_live_held   <= cfg_chan_enable[index];
          if (context_access) begin
            ctx_request <= 1'b1;
            ctx_clear   <= write;
            ctx_chan    <= index;
            stage       <= CONTEXT;
          end else begin
            stage <= APPLY;
          end
        end

        APPLY: begin
          access_done <= 1'b1;
          stage       <= IDLE;
        end

        default: begin
          if (ctx_ack) begin
            access_done <= 1'b1;
            stage       <= IDLE;
          end
        end
      endcase
    end
  end

  // ANSWER
  // No reset here: the ring node may sample the answer as a core reset begins, so it changes
  // only when an access completes.
  always_ff @(posedge clk) begin
    if (!rst && stage == APPLY) begin
      access_status <= listed ? 2'd0 : 2'd2;
      access_rdata  <= listed ? read_held : '0;
    end else if (!rst && stage == CONTEXT && ctx_ack) begin
      access_status <= 2'd0;
      if (group == GROUP_CHAN_CND) begin
        access_rdata <= {1'b0, gmp_cnd[index], 6'd0, ctx_sigma};
      end else begin
        access_rdata <= {ctx_crc9_errors, ctx_crc6_errors};
      end
    end
  end

  // WRITE STROBES
  logic                     apply_write;
  logic                     write_global;
  logic                     write_slot_cfg;
  logic                     write_slot_status;
  logic                     write_chan_cfg;
  logic                     write_chan_events;
  logic                     clear_align_loss;
  logic                     write_loop_cfg;
  logic                     clear_cfg_error;
  logic                     set_cfg_error;

  assign apply_write       = (stage == APPLY) && write && listed;
  assign write_global      = apply_write && (group == GROUP_GLOBAL);
  assign write_slot_cfg    = apply_write && (group == GROUP_SLOT_CFG);
  assign write_slot_status = apply_write && (group == GROUP_SLOT_STATUS);
  assign write_chan_cfg    = apply_write && (group == GROUP_CHAN_CFG);
  assign write_chan_events = apply_write && (group == GROUP_CHAN_EVENTS);
  assign clear_align_loss  = write_global && (index == 6'd2);
  assign write_loop_cfg    = write_global && (index == 6'd3);
  assign clear_cfg_error   = write_global && (index == 6'd4) && wdata[0];
  assign set_cfg_error     = (write_slot_cfg && slot_locked_held) || (write_chan_cfg && chan_live_held && wdata[31]);

  // GLOBAL REGISTERS
  logic                     loop_clk;

  odtu_clock_gate u_loop_gate (
    .clk         (clk),
    .enable      (rst || write_loop_cfg),
    .test_enable (scan_en),
    .clk_gated   (loop_clk)
  );

  always_ff @(posedge loop_clk) begin
    if (rst) begin
      loop_kp <= 4'd8;
      loop_ki <= 4'd4;
    end else begin
      loop_kp <= wdata[3:0];
      loop_ki <= wdata[11:8];
    end
  end

  // A clear and a new event in one cycle leave the event counted.
  always_ff @(posedge clk) begin
    if (rst) begin
      align_loss_count <= '0;
      cfg_error        <= 1'b0;
    end else begin
      if (clear_align_loss) begin
        align_loss_count <= {15'd0, align_loss};
      end else if (align_loss && align_loss_count != '1) begin
        align_loss_count <= align_loss_count + 16'd1;
      end

      if (set_cfg_error) begin
        cfg_error <= 1'b1;
      end else if (clear_cfg_error) begin
        cfg_error <= 1'b0;
      end
    end
  end

  // SLOT REGISTERS
  for (genvar s = 0; s < N_SLOT; s++) begin : g_slot
    logic load;
    logic table_clk;
    logic msi_clk;

    assign load = rst || (write_slot_cfg && index == 6'(s) && !slot_locked_held);

    odtu_clock_gate u_table_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .clk_gated   (table_clk)
    );

    odtu_clock_gate u_msi_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .clk_gated   (msi_clk)
    );

    logic        used;
    logic [5:0]  chan;
    logic [5:0]  next;
    logic [15:0] msi;

    always_ff @(posedge table_clk) begin
      if (rst) begin
        used <= 1'b0;
        chan <= '0;
        next <= '0;
      end else begin
        used <= wdata[31];
        chan <= wdata[5:0];
        next <= wdata[13:8];
      end
    end

    always_ff @(posedge msi_clk) begin
      if (rst) begin
        msi <= '0;
      end else begin
        msi <= wdata[29:14];
      end
    end

    assign cfg_slot_used[s] = used;
    assign cfg_slot_chan[s] = chan;
    assign cfg_slot_next[s] = next;
    assign cfg_slot_msi[s]  = msi;

    // A new alarm wins over its clear.
    always_ff @(posedge clk) begin
      if (rst) begin
        msi_alarm[s] <= 1'b0;
      end else if (msi_alarm_set[s]) begin
        msi_alarm[s] <= 1'b1;
      end else if (write_slot_status && index == 6'(s) && wdata[9]) begin
        msi_alarm[s] <= 1'b0;
      end
    end
  end

  // CHANNEL REGISTERS
  // An enabled channel takes only a write that clears its enable bit.
  for (genvar c = 0; c < N_CHAN; c++) begin : g_chan
    logic selected;
    logic load;
    logic range_clk;
    logic size_clk;

    assign selected = write_chan_cfg && index == 6'(c);
    assign load     = rst || (selected && !chan_live_held);

    odtu_clock_gate u_range_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .clk_gated   (range_clk)
    );

    odtu_clock_gate u_size_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .clk_gated   (size_clk)
    );

    logic [5:0] first;
    logic [5:0] last;
    logic [5:0] ts;

    always_ff @(posedge range_clk) begin
      if (rst) begin
        first <= '0;
        last  <= '0;
      end else begin
        first <= wdata[5:0];
        last  <= wdata[13:8];
      end
    end

    always_ff @(posedge size_clk) begin
      if (rst) begin
        ts <= '0;
      end else begin
        ts <= wdata[21:16];
      end
    end

    assign cfg_chan_first[c] = first;
    assign cfg_chan_last[c]  = last;
    assign cfg_chan_ts[c]    = ts;

    always_ff @(posedge clk) begin
      if (rst) begin
        cfg_chan_enable[c] <= 1'b0;
      end else if (selected && (!chan_live_held || !wdata[31])) begin
        cfg_chan_enable[c] <= wdata[31];
      end
    end

    // EVENT COUNTERS
    logic       clear;
    logic [3:0] event_pulse;

    assign clear       = write_chan_events && index == 6'(c);
    assign event_pulse = {ev_sync_loss[c], ev_msi[c], ev_underflow[c], ev_overflow[c]};

    for (genvar k = 0; k < 4; k++) begin : g_count
      logic [7:0] base;

      assign base = clear ? 8'd0 : events[c][8*k +: 8];

      always_ff @(posedge clk) begin
        if (rst) begin
          events[c][8*k +: 8] <= '0;
        end else if (event_pulse[k] && base != '1) begin
          events[c][8*k +: 8] <= base + 8'd1;
        end else begin
          events[c][8*k +: 8] <= base;
        end
      end
    end
  end

endmodule
