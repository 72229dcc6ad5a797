// ODTUCn.ts demultiplexer and desynchronizer slice for one ODUC2 group.
module odtu_slice
  import odtu_pkg::*;
#(
  parameter int N_CHAN = 32
) (
  // CORE CLOCK AND RESET
  input  logic         core_clk,
  input  logic         core_rst_n,

  // STREAM IN
  input  logic         rx_valid,
  input  logic         rx_sof,
  input  logic         rx_somf,
  input  logic [255:0] rx_data,

  // STREAM OUT
  output logic [1:0]   tx_valid,
  output logic [11:0]  tx_chan,
  output logic [255:0] tx_data,

  // RING
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out,

  // TEST
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // RESETS
  logic core_rst;
  logic ring_rst;

  odtu_reset_sync u_core_rst_sync (
    .clk         (core_clk),
    .rst_async_n (core_rst_n),
    .test_mode   (scan_mode),
    .rst         (core_rst)
  );

  odtu_reset_sync u_ring_rst_sync (
    .clk         (ring_clk),
    .rst_async_n (ring_rst_n),
    .test_mode   (scan_mode),
    .rst         (ring_rst)
  );

  // CONFIGURATION
  logic [N_SLOT-1:0]              cfg_slot_used;
  logic [N_SLOT-1:0][5:0]         cfg_slot_chan;
  logic [N_SLOT-1:0][5:0]         cfg_slot_next;
  logic [N_SLOT-1:0][15:0]        cfg_slot_msi;
  logic [N_CHAN-1:0]              cfg_chan_enable;
  logic [N_CHAN-1:0][5:0]         cfg_chan_first;
  logic [N_CHAN-1:0][5:0]         cfg_chan_last;
  logic [N_CHAN-1:0][5:0]         cfg_chan_ts;

  // GMP AND LOOP
  logic [N_CHAN-1:0][CM_BITS-1:0] gmp_cm;
  logic [N_CHAN-1:0]              gmp_sync;
  logic [N_CHAN-1:0][RATE_BITS-1:0] rate;
  logic                           period_valid;

  // STREAM STATUS
  logic                           mf_start;
  logic                           aligned;
  logic                           align_loss;
  logic                           jc_done;
  logic [4:0]                     jc_frame;
  logic [N_SLOT-1:0][47:0]        jc_bytes;
  logic [N_SLOT-1:0][15:0]        msi_rx;
  logic [N_SLOT-1:0]              msi_bad;
  logic [N_SLOT-1:0]              msi_alarm_set;

  // CHANNEL STATE AND EVENTS
  logic [N_CHAN-1:0][1:0]         chan_state;
  logic [N_CHAN-1:0][8:0]         chan_fill;
  logic [N_CHAN-1:0]              chan_start;
  logic [N_CHAN-1:0][CM_BITS-1:0] chan_cm_active;
  logic [N_CHAN-1:0]              ev_overflow;
  logic [N_CHAN-1:0]              ev_underflow;
  logic [N_CHAN-1:0]              ev_msi;
  logic [N_CHAN-1:0]              ev_sync_loss;

  // DATAPATH
  logic                           st_valid;
  logic                           st_overhead;
  logic [1:0]                     st_row;
  logic [4:0]                     st_frame;
  logic                           st_payload;
  logic [4:0]                     st_slot_index;
  logic [ROUND_BITS-1:0]          st_round;
  logic                           st_mf_boundary;
  logic                           st_align_loss;
  logic [255:0]                   st_data;

  // MSI EVENTS
  logic [1:0]                     msi_event;
  logic [1:0][5:0]                msi_event_slot;

  // FIFO WRITES
  logic [1:0]                     lane_write;
  logic [4:0]                     write_slot_index;
  logic [255:0]                   write_data;
  logic [N_SLOT-1:0]              slot_flush;
  logic [N_BANK-1:0][9:0]         bank_flush;

  // READ SIDE
  logic [N_CHAN-1:0][1:0]         credit;
  logic [N_CHAN-1:0]              sched_request;
  logic [N_CHAN-1:0]              underflow;
  logic                           grant0_valid;
  logic [5:0]                     grant0_chan;
  logic [5:0]                     grant0_slot;
  logic                           grant1_valid;
  logic [5:0]                     grant1_chan;
  logic [5:0]                     grant1_slot;
  logic [N_BANK-1:0][WORD_BITS-1:0] bank_data;

  odtu_rx u_rx (
    .clk            (core_clk),
    .rst            (core_rst),
    .rx_valid       (rx_valid),
    .rx_sof         (rx_sof),
    .rx_somf        (rx_somf),
    .rx_data        (rx_data),
    .st_valid       (st_valid),
    .st_overhead    (st_overhead),
    .st_row         (st_row),
    .st_frame       (st_frame),
    .st_payload     (st_payload),
    .st_slot_index  (st_slot_index),
    .st_round       (st_round),
    .st_mf_boundary (st_mf_boundary),
    .st_align_loss  (st_align_loss),
    .st_data        (st_data),
    .mf_start       (mf_start),
    .aligned        (aligned),
    .align_loss     (align_loss)
  );

  odtu_oh_extract u_oh_extract (
    .clk            (core_clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .st_overhead    (st_overhead),
    .st_row         (st_row),
    .st_frame       (st_frame),
    .st_data        (st_data),
    .cfg_slot_used  (cfg_slot_used),
    .cfg_slot_msi   (cfg_slot_msi),
    .jc_done        (jc_done),
    .jc_frame       (jc_frame),
    .jc_bytes       (jc_bytes),
    .msi_rx         (msi_rx),
    .msi_bad        (msi_bad),
    .msi_alarm_set  (msi_alarm_set),
    .msi_event      (msi_event),
    .msi_event_slot (msi_event_slot)
  );

  odtu_slot_demux #(
    .N_CHAN (N_CHAN)
  ) u_slot_demux (
    .clk              (core_clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .st_payload       (st_payload),
    .st_slot_index    (st_slot_index),
    .st_round         (st_round),
    .st_mf_boundary   (st_mf_boundary),
    .st_align_loss    (st_align_loss),
    .st_data          (st_data),
    .cfg_slot_used    (cfg_slot_used),
    .cfg_slot_chan    (cfg_slot_chan),
    .cfg_chan_enable  (cfg_chan_enable),
    .cfg_chan_ts      (cfg_chan_ts),
    .gmp_cm           (gmp_cm),
    .gmp_sync         (gmp_sync),
    .period_valid     (period_valid),
    .msi_bad          (msi_bad),
    .msi_event        (msi_event),
    .msi_event_slot   (msi_event_slot),
    .grant0_valid     (grant0_valid),
    .grant0_chan      (grant0_chan),
    .grant1_valid     (grant1_valid),
    .grant1_chan      (grant1_chan),
    .underflow        (underflow),
    .chan_state       (chan_state),
    .chan_fill        (chan_fill),
    .chan_start       (chan_start),
    .chan_cm_active   (chan_cm_active),
    .ev_overflow      (ev_overflow),
    .ev_underflow     (ev_underflow),
    .ev_msi           (ev_msi),
    .ev_sync_loss     (ev_sync_loss),
    .lane_write       (lane_write),
    .write_slot_index (write_slot_index),
    .write_data       (write_data),
    .slot_flush       (slot_flush)
  );

  // Bank b holds the slots s with {s[1], s[0]} = b, at s div 4.
  always_comb begin
    for (int b = 0; b < N_BANK; b++) begin
      for (int i = 0; i < 10; i++) begin
        bank_flush[b][i] = slot_flush[4*i + b];
      end
    end
  end

  odtu_fifo_bank #(
    .BANK (2'd0)
  ) u_bank0 (
    .clk              (core_clk),
    .rst              (core_rst),
    .write_request    (lane_write[0]),
    .write_slot_index (write_slot_index),
    .write_data       (write_data[127:0]),
    .grant0_valid     (grant0_valid),
    .grant0_slot      (grant0_slot),
    .grant1_valid     (grant1_valid),
    .grant1_slot      (grant1_slot),
    .read_data        (bank_data[0]),
    .slot_flush       (bank_flush[0])
  );

  odtu_fifo_bank #(
    .BANK (2'd1)
  ) u_bank1 (
    .clk              (core_clk),
    .rst              (core_rst),
    .write_request    (lane_write[1]),
    .write_slot_index (write_slot_index),
    .write_data       (write_data[255:128]),
    .grant0_valid     (grant0_valid),
    .grant0_slot      (grant0_slot),
    .grant1_valid     (grant1_valid),
    .grant1_slot      (grant1_slot),
    .read_data        (bank_data[1]),
    .slot_flush       (bank_flush[1])
  );

  odtu_fifo_bank #(
    .BANK (2'd2)
  ) u_bank2 (
    .clk              (core_clk),
    .rst              (core_rst),
    .write_request    (lane_write[0]),
    .write_slot_index (write_slot_index),
    .write_data       (write_data[127:0]),
    .grant0_valid     (grant0_valid),
    .grant0_slot      (grant0_slot),
    .grant1_valid     (grant1_valid),
    .grant1_slot      (grant1_slot),
    .read_data        (bank_data[2]),
    .slot_flush       (bank_flush[2])
  );

  odtu_fifo_bank #(
    .BANK (2'd3)
  ) u_bank3 (
    .clk              (core_clk),
    .rst              (core_rst),
    .write_request    (lane_write[1]),
    .write_slot_index (write_slot_index),
    .write_data       (write_data[255:128]),
    .grant0_valid     (grant0_valid),
    .grant0_slot      (grant0_slot),
    .grant1_valid     (grant1_valid),
    .grant1_slot      (grant1_slot),
    .read_data        (bank_data[3]),
    .slot_flush       (bank_flush[3])
  );

  odtu_phase_acc #(
    .N_CHAN (N_CHAN)
  ) u_phase_acc (
    .clk        (core_clk),
    .rst        (core_rst),
    .chan_state (chan_state),
    .rate       (rate),
    .credit     (credit)
  );

  odtu_read_sched #(
    .N_CHAN (N_CHAN)
  ) u_read_sched (
    .clk            (core_clk),
    .rst            (core_rst),
    .cfg_chan_first (cfg_chan_first),
    .cfg_slot_next  (cfg_slot_next),
    .chan_state     (chan_state),
    .chan_fill      (chan_fill),
    .credit         (credit),
    .request        (sched_request),
    .underflow      (underflow),
    .grant0_valid   (grant0_valid),
    .grant0_chan    (grant0_chan),
    .grant0_slot    (grant0_slot),
    .grant1_valid   (grant1_valid),
    .grant1_chan    (grant1_chan),
    .grant1_slot    (grant1_slot)
  );

  odtu_tx u_tx (
    .clk          (core_clk),
    .rst          (core_rst),
    .grant0_valid (grant0_valid),
    .grant0_chan  (grant0_chan),
    .grant0_slot  (grant0_slot),
    .grant1_valid (grant1_valid),
    .grant1_chan  (grant1_chan),
    .grant1_slot  (grant1_slot),
    .bank_data    (bank_data),
    .tx_valid     (tx_valid),
    .tx_chan      (tx_chan),
    .tx_data      (tx_data)
  );

  // CREDIT LATENCY
  // A credit made while its channel had nothing pending, and met by no other request at the
  // choice, reaches tx_data seven cycles after the accumulator made it: the credit register
  // holds it one cycle, the choice takes the next, and four stages follow. A core reset in
  // between flushes the credit, so the check covers only windows without one.
  for (genvar c = 0; c < N_CHAN; c++) begin : g_credit_latency
    assert property (@(posedge core_clk) disable iff (core_rst)
      ($past((credit[c] != 2'd0) && (sched_request[c] == 1'b0), 6) && $past(sched_request == (N_CHAN'(1) << c), 5)
        && !$past(core_rst, 1) && !$past(core_rst, 2) && !$past(core_rst, 3) && !$past(core_rst, 4)
        && !$past(core_rst, 5) && !$past(core_rst, 6))
      |-> (tx_valid[0] && (tx_chan[5:0] == 6'(c))));
  end

  // CONTROL
  logic                               ring_request;
  logic                               ring_request_write;
  logic [REG_ADDR_BITS-1:0]           ring_request_addr;
  logic [REG_DATA_BITS-1:0]           ring_request_wdata;
  logic                               ring_core_ready;
  logic                               ring_response;
  logic                               ring_response_not_ready;
  logic [1:0]                         ring_response_status;
  logic [REG_DATA_BITS-1:0]           ring_response_rdata;
  logic                               reg_access_valid;
  logic                               reg_access_write;
  logic [REG_ADDR_BITS-1:0]           reg_access_addr;
  logic [REG_DATA_BITS-1:0]           reg_access_wdata;
  logic                               reg_access_done;
  logic [1:0]                         reg_access_status;
  logic [REG_DATA_BITS-1:0]           reg_access_rdata;
  logic                               ctx_request;
  logic                               ctx_clear;
  logic [5:0]                         ctx_chan;
  logic                               ctx_ack;
  logic [CND_BITS-1:0]                ctx_sigma;
  logic [15:0]                        ctx_crc6_errors;
  logic [15:0]                        ctx_crc9_errors;
  logic [N_CHAN-1:0][6:0]             gmp_cnd;
  logic [3:0]                         loop_kp;
  logic [3:0]                         loop_ki;
  logic [15:0]                        period;

  odtu_ring_node u_ring_node (
    .clk                  (ring_clk),
    .rst                  (ring_rst),
    .ring_in_valid        (ring_in_valid),
    .ring_in              (ring_in),
    .ring_out_valid       (ring_out_valid),
    .ring_out             (ring_out),
    .request              (ring_request),
    .request_write        (ring_request_write),
    .request_addr         (ring_request_addr),
    .request_wdata        (ring_request_wdata),
    .core_ready           (ring_core_ready),
    .response             (ring_response),
    .response_not_ready   (ring_response_not_ready),
    .response_status      (ring_response_status),
    .response_rdata       (ring_response_rdata)
  );

  odtu_cdc_handshake u_cdc (
    .ring_clk                (ring_clk),
    .ring_rst                (ring_rst),
    .ring_request            (ring_request),
    .ring_request_write      (ring_request_write),
    .ring_request_addr       (ring_request_addr),
    .ring_request_wdata      (ring_request_wdata),
    .ring_core_ready         (ring_core_ready),
    .ring_response           (ring_response),
    .ring_response_not_ready (ring_response_not_ready),
    .ring_response_status    (ring_response_status),
    .ring_response_rdata     (ring_response_rdata),
    .core_clk                (core_clk),
    .core_rst                (core_rst),
    .scan_mode               (scan_mode),
    .access_valid            (reg_access_valid),
    .access_write            (reg_access_write),
    .access_addr             (reg_access_addr),
    .access_wdata            (reg_access_wdata),
    .access_done             (reg_access_done),
    .access_status           (reg_access_status),
    .access_rdata            (reg_access_rdata)
  );

  odtu_regs #(
    .N_CHAN (N_CHAN)
  ) u_regs (
    .clk                  (core_clk),
    .rst                  (core_rst),
    .scan_en              (scan_en),
    .access_valid         (reg_access_valid),
    .access_write         (reg_access_write),
    .access_addr          (reg_access_addr),
    .access_wdata         (reg_access_wdata),
    .access_done          (reg_access_done),
    .access_status        (reg_access_status),
    .access_rdata         (reg_access_rdata),
    .cfg_slot_used        (cfg_slot_used),
    .cfg_slot_chan        (cfg_slot_chan),
    .cfg_slot_next        (cfg_slot_next),
    .cfg_slot_msi         (cfg_slot_msi),
    .cfg_chan_enable      (cfg_chan_enable),
    .cfg_chan_first       (cfg_chan_first),
    .cfg_chan_last        (cfg_chan_last),
    .cfg_chan_ts          (cfg_chan_ts),
    .loop_kp              (loop_kp),
    .loop_ki              (loop_ki),
    .aligned              (aligned),
    .align_loss           (align_loss),
    .msi_rx               (msi_rx),
    .msi_bad              (msi_bad),
    .msi_alarm_set        (msi_alarm_set),
    .jc_bytes             (jc_bytes),
    .chan_state           (chan_state),
    .chan_fill            (chan_fill),
    .chan_cm_active       (chan_cm_active),
    .ev_overflow          (ev_overflow),
    .ev_underflow         (ev_underflow),
    .ev_msi               (ev_msi),
    .ev_sync_loss         (ev_sync_loss),
    .gmp_cm               (gmp_cm),
    .gmp_sync             (gmp_sync),
    .gmp_cnd              (gmp_cnd),
    .rate                 (rate),
    .period               (period),
    .ctx_request          (ctx_request),
    .ctx_clear            (ctx_clear),
    .ctx_chan             (ctx_chan),
    .ctx_ack              (ctx_ack),
    .ctx_sigma            (ctx_sigma),
    .ctx_crc6_errors      (ctx_crc6_errors),
    .ctx_crc9_errors      (ctx_crc9_errors)
  );

  odtu_gmp_decode #(
    .N_CHAN (N_CHAN)
  ) u_gmp (
    .clk                  (core_clk),
    .rst                  (core_rst),
    .scan_en              (scan_en),
    .jc_done              (jc_done),
    .jc_frame             (jc_frame),
    .jc_bytes             (jc_bytes),
    .cfg_chan_enable      (cfg_chan_enable),
    .cfg_chan_last        (cfg_chan_last),
    .cfg_chan_ts          (cfg_chan_ts),
    .gmp_cm               (gmp_cm),
    .gmp_sync             (gmp_sync),
    .gmp_cnd              (gmp_cnd),
    .ctx_request          (ctx_request),
    .ctx_clear            (ctx_clear),
    .ctx_chan             (ctx_chan),
    .ctx_ack              (ctx_ack),
    .ctx_sigma            (ctx_sigma),
    .ctx_crc6_errors      (ctx_crc6_errors),
    .ctx_crc9_errors      (ctx_crc9_errors)
  );

  odtu_desync_loop #(
    .N_CHAN (N_CHAN)
  ) u_loop (
    .clk                  (core_clk),
    .rst                  (core_rst),
    .scan_en              (scan_en),
    .mf_start             (mf_start),
    .aligned              (aligned),
    .align_loss           (align_loss),
    .chan_start           (chan_start),
    .chan_state           (chan_state),
    .chan_fill            (chan_fill),
    .chan_cm_active       (chan_cm_active),
    .cfg_chan_ts          (cfg_chan_ts),
    .gmp_cnd              (gmp_cnd),
    .loop_kp              (loop_kp),
    .loop_ki              (loop_ki),
    .rate                 (rate),
    .period_valid         (period_valid),
    .period               (period)
  );

  // SCAN
  // The chains are stitched in the layout, which drives these outputs.
  assign scan_out = '0;

endmodule
