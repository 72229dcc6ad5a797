// Overhead extractor: justification control bytes and received MSI of every tributary slot.
module odtu_oh_extract
  import odtu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // STREAM STAGE
  input  logic                   st_overhead,
  input  logic [1:0]             st_row,
  input  logic [4:0]             st_frame,
  input  logic [255:0]           st_data,

  // CONFIGURATION
  input  logic [N_SLOT-1:0]      cfg_slot_used,
  input  logic [N_SLOT-1:0][15:0] cfg_slot_msi,

  // JUSTIFICATION CONTROL
  output logic                   jc_done,
  output logic [4:0]             jc_frame,
  output logic [N_SLOT-1:0][47:0] jc_bytes,

  // MSI
  output logic [N_SLOT-1:0][15:0] msi_rx,
  output logic [N_SLOT-1:0]      msi_bad,
  output logic [N_SLOT-1:0]      msi_alarm_set,
  output logic [1:0]             msi_event,         // mismatch on a used slot, by lane
  output logic [1:0][5:0]        msi_event_slot
);

  // OVERHEAD COLUMNS
  logic [1:0][7:0] column7;
  logic [1:0][7:0] column15;
  logic [1:0][7:0] column16;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      column7[lane] = st_data[128*lane + 72 +: 8];
      column15[lane] = st_data[128*lane + 8 +: 8];
      column16[lane] = st_data[128*lane +: 8];
    end
  end

  // MFAS
  logic            mfas_clk;
  logic [1:0][7:0] mfas;

  odtu_clock_gate u_mfas_gate (
    .clk         (clk),
    .enable      (rst | (st_overhead & (st_row == 2'd0))),
    .test_enable (scan_en),
    .clk_gated   (mfas_clk)
  );

  always_ff @(posedge mfas_clk) begin
    if (rst) begin
      mfas <= '0;
    end else begin
      mfas <= column7;
    end
  end

  // JC CAPTURE
  // Rows 1 to 3 of frame f carry JC1 to JC6 of slots 2f and 2f + 1, one gate a slot and row.
  for (genvar slot = 0; slot < N_SLOT; slot++) begin : g_jc_slot
    for (genvar jc_row = 0; jc_row < 3; jc_row++) begin : g_jc_row
      logic       jc_clk;
      logic [7:0] cm_byte;                          // JC1 to JC3
      logic [7:0] sum_byte;                         // JC4 to JC6

      odtu_clock_gate u_jc_gate (
        .clk         (clk),
        .enable      (rst | (st_overhead & (st_row == 2'(jc_row)) & (st_frame == 5'(slot / 2)))),
        .test_enable (scan_en),
        .clk_gated   (jc_clk)
      );

      always_ff @(posedge jc_clk) begin
        if (rst) begin
          cm_byte  <= '0;
          sum_byte <= '0;
        end else begin
          cm_byte  <= column16[slot % 2];
          sum_byte <= column15[slot % 2];
        end
      end

      assign jc_bytes[slot][47 - 8*jc_row -: 8] = cm_byte;
      assign jc_bytes[slot][23 - 8*jc_row -: 8] = sum_byte;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      jc_done  <= 1'b0;
      jc_frame <= '0;
    end else begin
      jc_done  <= st_overhead & (st_row == 2'd2);
      jc_frame <= st_frame;
    end
  end

  // PSI
  // The PSI byte of row 4 is PSI[MFAS]. Slot B of a lane, B from 1 to 20, takes its MSI
  // {PSI[2B], PSI[2B + 1]} as PSI[2B + 1] arrives, only if PSI[2B] came in the frame before.
  logic            psi_now;
  logic [1:0][6:0] psi_pair;
  logic [1:0]      psi_first;
  logic [1:0]      psi_hit;
  logic [1:0][5:0] psi_slot;
  logic [1:0]      psi_mismatch;
  logic            first_clk;
  logic [1:0][7:0] first_byte;                      // PSI byte of the frame before
  logic [1:0]      first_open;                      // that byte was PSI[2B]
  logic [1:0][4:0] first_pair;                      // its B - 1

  always_comb begin
    psi_now = st_overhead & (st_row == 2'd3);
    for (int lane = 0; lane < 2; lane++) begin
      psi_pair[lane] = mfas[lane][7:1] - 7'd1;
      psi_first[lane] = !mfas[lane][0] & (psi_pair[lane] < 7'(SLOTS_PER_LANE));
      psi_hit[lane] = psi_now & mfas[lane][0] & (psi_pair[lane] < 7'(SLOTS_PER_LANE)) & first_open[lane]
                      & (first_pair[lane] == psi_pair[lane][4:0]);
      psi_slot[lane] = {psi_pair[lane][4:0], lane[0]};
      psi_mismatch[lane] = cfg_slot_used[psi_slot[lane]]
                           & ({first_byte[lane], column15[lane]} != cfg_slot_msi[psi_slot[lane]]);
    end
  end

  odtu_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (rst | psi_now),
    .test_enable (scan_en),
    .clk_gated   (first_clk)
  );

  always_ff @(posedge first_clk) begin
    if (rst) begin
      first_byte <= '0;
      first_open <= '0;
      first_pair <= '0;
    end else begin
      first_byte <= column15;
      first_open <= psi_first;
      first_pair <= {psi_pair[1][4:0], psi_pair[0][4:0]};
    end
  end

  // MSI CAPTURE
  for (genvar slot = 0; slot < N_SLOT; slot++) begin : g_msi_slot
    logic        msi_clk;
    logic        msi_here;
    logic [15:0] msi_word;
    logic        mismatch;

    assign msi_here = psi_hit[slot % 2] & (psi_slot[slot % 2] == 6'(slot));

    odtu_clock_gate u_msi_gate (
      .clk         (clk),
      .enable      (rst | msi_here),
      .test_enable (scan_en),
      .clk_gated   (msi_clk)
    );

    always_ff @(posedge msi_clk) begin
      if (rst) begin
        msi_word <= '0;
        mismatch <= 1'b0;
      end else begin
        msi_word <= {first_byte[slot % 2], column15[slot % 2]};
        mismatch <= psi_mismatch[slot % 2];
      end
    end

    assign msi_rx[slot] = msi_word;
    assign msi_bad[slot] = mismatch;

    always_ff @(posedge clk) begin
      if (rst) begin
        msi_alarm_set[slot] <= 1'b0;
      end else begin
        msi_alarm_set[slot] <= msi_here & psi_mismatch[slot % 2];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      msi_event      <= '0;
      msi_event_slot <= '0;
    end else begin
      msi_event      <= psi_hit & psi_mismatch;
      msi_event_slot <= psi_slot;
    end
  end

endmodule
