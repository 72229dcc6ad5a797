--- a/design.json
+++ b/design.json
@@ -72,7 +72,7 @@
       "+test=align",
       "+test=core_reset,reset_values,status_reset",
       "+test=ring_reset,ring_reset_short,pairs",
-      "+test=reset_race,reset_phase,reset_toggle",
+      "+test=reset_race,reset_phase,reset_toggle,summary",
       "+test=full_rate,density_step"
     ]
   },
diff -ruN a/tb/odtu_model.sv b/tb/odtu_model.sv
--- a/tb/odtu_model.sv
+++ b/tb/odtu_model.sv
@@ -588,4 +588,26 @@
     endfunction
   endclass
 
+  // STATUS SUMMARY
+  // GLOBAL_STATUS bits 4:1 from the same state that the slot, channel and alignment registers show
+  function automatic logic [3:0] status_summary(bit slot_used [N_SLOT], bit msi_alarm [N_SLOT],
+                                                bit msi_mismatch [N_SLOT], odtu_chan chans [64], int align_losses);
+    logic [3:0] summary;
+    summary = '0;
+    for (int s = 0; s < N_SLOT; s++)
+      if (slot_used[s] && (msi_alarm[s] || msi_mismatch[s]))
+        summary[0] = 1'b1;
+    foreach (chans[c]) begin
+      if (chans[c] == null)
+        continue;
+      if (chans[c].enabled && !chans[c].sink.synced)
+        summary[1] = 1'b1;
+      if (chans[c].expect_overflow != 0 || chans[c].expect_underflow != 0 || chans[c].expect_msi != 0
+          || chans[c].expect_gmp_loss != 0)
+        summary[2] = 1'b1;
+    end
+    summary[3] = align_losses != 0;
+    return summary;
+  endfunction
+
 endpackage
diff -ruN a/tb/odtu_slice_tb.sv b/tb/odtu_slice_tb.sv
--- a/tb/odtu_slice_tb.sv
+++ b/tb/odtu_slice_tb.sv
@@ -1218,6 +1218,8 @@
     sent = cycle;
     reg_read(REG_GLOBAL_STATUS, data);
     check(data[0] == bench_aligned, group, $sformatf("aligned %0d, expected %0d", data[0], bench_aligned));
+    check(data[15:1] == {11'd0, model_summary()}, group,
+          $sformatf("status summary %b in bits 15:1 %h, model %b", data[4:1], data[15:1], model_summary()));
     check_period(data[31:16], sent, group);
   endtask
 
@@ -3907,6 +3909,156 @@
     check_model_end("pairs_end", 1'b0, 1'b0);
   endtask
 
+  // STATUS SUMMARY
+  function automatic logic [3:0] model_summary();
+    return status_summary(cfg_slot_used, msi_alarm, msi_mismatch, chans, align_losses);
+  endfunction
+
+  // Bits are given as {bit 4, bit 3, bit 2, bit 1}. The model must hold the state that the
+  // step means to reach, so that no bit passes only because the model and the slice both miss it.
+  task automatic check_summary(logic [3:0] intended, string what);
+    int fails;
+    check(model_summary() == intended, "bench",
+          $sformatf("%s: model summary %b, the step means %b", what, model_summary(), intended));
+    fails = fail_count;
+    check_global("summary");
+    if (fail_count != fails)
+      $display("NOTE the GLOBAL_STATUS read above was taken %s", what);
+  endtask
+
+  function automatic void check_summary_value(logic [31:0] data, string group, string what);
+    check(data[15:0] == {11'd0, model_summary(), bench_aligned}, group,
+          $sformatf("%s: GLOBAL_STATUS %h, model bits 4:0 %b", what, data, {model_summary(), bench_aligned}));
+  endfunction
+
+  function automatic void clear_events_model(int chan);
+    chans[chan].expect_overflow  = 0;
+    chans[chan].expect_underflow = 0;
+    chans[chan].expect_msi       = 0;
+    chans[chan].expect_gmp_loss  = 0;
+  endfunction
+
+  // Each summary bit set and cleared by its cause, alone and with others, then a ring reset and
+  // a core reset in traffic, each followed by a read as early as the slice takes one. The PSI
+  // of slot pair f comes in frame f of every multiframe.
+  task automatic test_summary();
+    int          last;
+    int          base;
+    int          status;
+    int          tries;
+    logic [31:0] data;
+    last = n_chan - 1;
+    mfas_mode = 1;
+    add_channel(12, '{2}, 952, 1);
+    add_channel(5, '{8, 9}, 952, 1);
+    add_channel(last, '{30}, 700, 2);
+    add_channel(20, '{38}, 952, 1);
+    check_summary(4'b0000, "before any configuration");
+
+    // Slot 2 is used by a channel that stays disabled, so its mismatch squelches nothing
+    msi_override[2] = msi_of(12) ^ 8'h21;
+    write_slots(12);
+    setup_channel(5);
+    check_summary(4'b0010, "with channel 5 enabled and not synchronized");
+    stream_start();
+    base = gen_mf;
+
+    wait_frame(base, 2);
+    check_summary(4'b0011, "after the wrong MSI of slot 2, before the JC of channel 5");
+    wait_frame(base, 6);
+    check_summary(4'b0001, "once channel 5 is synchronized");
+    reg_write(REG_SLOT_STATUS + 12'd2, 32'h0000_0200);
+    msi_alarm[2] = 1'b0;
+    check_summary(4'b0001, "with the alarm of slot 2 cleared and its mismatch left");
+    reg_write(REG_SLOT_CFG + 12'd2, 32'h0);
+    cfg_slot_used[2] = 1'b0;
+    check_summary(4'b0000, "with slot 2 no longer used");
+    write_slots(12);
+    check_summary(4'b0001, "with slot 2 used again and its mismatch held");
+    msi_override[2] = -1;
+    setup_channel(last);
+    check_summary(4'b0011, "with the last channel enabled and slot 2 still mismatched");
+    wait_frame(base, 17);
+    check_summary(4'b0001, "once the last channel is synchronized");
+
+    // Channels 5 and the last one run from base + 1
+    wait_frame(base + 1, 2);
+    check_summary(4'b0000, "after a matching MSI on slot 2");
+    msi_override[9] = msi_of(5) ^ 8'h44;
+    wait_frame(base + 1, 5);
+    check_summary(4'b0101, "after a wrong MSI squelched channel 5");
+
+    // Ring reset alone, and a read whose first byte comes in cycle 4 after the release
+    check_running(last, base + 1, "summary_reset");
+    @(negedge ring_clk);
+    ring_rst_n = 1'b0;
+    repeat (3) @(negedge ring_clk);
+    ring_rst_n = 1'b1;
+    repeat (2) @(negedge ring_clk);
+    ring_access(1'b0, REG_GLOBAL_STATUS, '0, status, data);
+    check(status == RING_DONE, "summary_reset", $sformatf("first read after a ring reset: status %0d", status));
+    check_summary_value(data, "summary_reset", "first read after a ring reset");
+
+    reg_write(REG_SLOT_STATUS + 12'd9, 32'h0000_0200);
+    msi_alarm[9] = 1'b0;
+    check_summary(4'b0101, "with the alarm of slot 9 cleared and its mismatch left");
+    reg_write(REG_CHAN_EVENTS + 12'd5, 32'h0);
+    clear_events_model(5);
+    check_summary(4'b0001, "after CHAN_EVENTS of channel 5 was written");
+    msi_override[9] = -1;
+    setup_channel(20);
+    check_summary(4'b0011, "with channel 20 enabled");
+    disable_channel(20);
+    check_summary(4'b0001, "with channel 20 disabled");
+    enable_channel(20);
+    check_summary(4'b0011, "with channel 20 enabled again");
+    check(gen_mf == base + 1 && gen_frame < 14, "bench", "summary steps ran into frame 14");
+
+    // A wrong MSI squelches the last channel in frame 15 and an OMFI error loses alignment in
+    // frame 16, so that every cause is present
+    msi_override[30] = msi_of(last) ^ 8'h12;
+    inj_omfi_mf    = base + 1;
+    inj_omfi_frame = 16;
+    inj_omfi_lane  = 1;
+    wait_frame(base + 1, 17);
+    check_summary(4'b1111, "with every cause present");
+    reg_write(REG_GLOBAL_STATUS, 32'hFFFF_FFFF);
+    check_summary(4'b1111, "after a write to GLOBAL_STATUS");
+    expect_reg(REG_CFG_ERROR, 0, 32'hFFFF_FFFF, "summary", "CFG_ERROR after a write to GLOBAL_STATUS");
+
+    // Core reset alone, with reads sent from inside it until one is taken
+    fork
+      core_reset(200);
+      begin
+        repeat (4) @(negedge ring_clk);
+        tries = 0;
+        do begin
+          ring_access(1'b0, REG_GLOBAL_STATUS, '0, status, data);
+          tries++;
+        end while (status == RING_NOT_READY && tries < 100);
+        check(status == RING_DONE && tries > 1, "summary_reset",
+              $sformatf("first read after a core reset: status %0d after %0d tries", status, tries));
+        check_summary_value(data, "summary_reset", "first read after a core reset");
+      end
+    join
+    check(gen_mf == base + 1 && gen_frame < 19, "bench", "core reset ran into frame 19");
+
+    // Alignment comes back at the next rx_somf, and is lost again by an OMFI error in frame 2
+    wait_frame(base + 2, 1);
+    setup_channel(20);
+    check_summary(4'b0010, "with channel 20 enabled after the core reset");
+    inj_omfi_mf    = base + 2;
+    inj_omfi_frame = 2;
+    inj_omfi_lane  = 0;
+    wait_frame(base + 2, 3);
+    check_summary(4'b1010, "after an alignment loss with channel 20 not synchronized");
+    reg_write(REG_ALIGN_LOSS, 32'h0);
+    align_losses = 0;
+    check_summary(4'b0010, "after ALIGN_LOSS was written, with alignment still lost");
+    disable_channel(20);
+    check_summary(4'b0000, "with every cause removed");
+  endtask
+
   initial begin : main
     string tests [$];
     int    from;
@@ -3948,6 +4100,7 @@
         "jc_layout":        test_jc_layout();
         "fill_limit":       test_fill_limit();
         "empty_channel":    test_empty_channel();
+        "summary":          test_summary();
         "loop":             test_loop();
         "reset_values":     test_reset_values();
         "reset_toggle":     test_reset_toggle();
