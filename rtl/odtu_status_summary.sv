// Summary of the alarm and event state that GLOBAL_STATUS returns in one read.
module odtu_status_summary
  import odtu_pkg::*;
#(
  parameter int N_CHAN = 40
) (
  input  logic [N_SLOT-1:0]        slot_used,
  input  logic [N_SLOT-1:0]        msi_alarm,
  input  logic [N_SLOT-1:0]        msi_bad,
  input  logic [N_CHAN-1:0]        chan_enable,
  input  logic [N_CHAN-1:0]        gmp_sync,
  input  logic [N_CHAN-1:0][31:0]  events,
  input  logic [15:0]              align_loss_count,
  output logic [3:0]               summary           // GLOBAL_STATUS bits 4:1
);

  // A mismatch keeps its bit set after the alarm is cleared.
  assign summary[0] = |(slot_used & (msi_alarm | msi_bad));
  assign summary[1] = |(chan_enable & ~gmp_sync);
  assign summary[2] = |events;
  assign summary[3] = |align_loss_count;

endmodule
