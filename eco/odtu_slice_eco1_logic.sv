// Status summary of ECO 1 and its load into read_held[4:1], on the registers of the 1.0 layout.
module odtu_slice_eco1_logic
  import odtu_pkg::*;
#(
  parameter int N_CHAN = 32
) (
  // REGISTER OUTPUTS
  // The layout's scan flops have QN alone, so every register comes in inverted.
  input  logic [N_SLOT-1:0]        slot_used_n,        // u_regs.g_slot[s].used
  input  logic [N_SLOT-1:0]        msi_alarm_n,        // u_regs.msi_alarm[s]
  input  logic [N_SLOT-1:0]        msi_bad_n,          // u_oh_extract.g_msi_slot[s].mismatch
  input  logic [N_CHAN-1:0]        chan_enable_n,      // u_regs.cfg_chan_enable[c]
  input  logic [N_CHAN-1:0]        gmp_sync_n,         // u_gmp.gmp_sync[c]
  input  logic [N_CHAN*32-1:0]     events_n,           // u_regs.events[i]
  input  logic [15:0]              align_loss_count_n, // u_regs.align_loss_count[i]
  input  logic [1:0]               stage_n,            // u_regs.stage[i]
  input  logic [5:0]               group_n,            // u_regs.group[i]
  input  logic [2:0]               index_n,            // u_regs.index[i]

  // READ PATH
  input  logic                     rst_n,              // core reset, low while asserted
  input  logic [4:1]               read_held_d_old,    // D of u_regs.read_held[4:1] in 1.0
  output logic [4:1]               read_held_d
);

  logic [3:0]               summary;
  logic                     status_read;

  odtu_status_summary #(
    .N_CHAN (N_CHAN)
  ) u_summary (
    .slot_used        (~slot_used_n),
    .msi_alarm        (~msi_alarm_n),
    .msi_bad          (~msi_bad_n),
    .chan_enable      (~chan_enable_n),
    .gmp_sync         (~gmp_sync_n),
    .events           (~events_n),
    .align_loss_count (~align_loss_count_n),
    .summary          (summary)
  );

  // GLOBAL_STATUS IN THE SELECT STAGE
  // Stage SELECT is 2'b01 and GLOBAL_STATUS is group 0, index 1, all as held by the inverted outputs.
  assign status_read = rst_n && (stage_n == 2'b10) && (group_n == 6'h3f) && (index_n == 3'b110);
  assign read_held_d = read_held_d_old | ({4{status_read}} & summary);

endmodule
