--- a/tb/spa_tb.sv
+++ b/tb/spa_tb.sv
@@ -21,6 +21,7 @@
 
   // REGISTER ADDRESSES
   localparam logic [15:0] REG_CONTROL = 16'h001;
+  localparam logic [15:0] REG_STATUS = 16'h002;
   localparam logic [15:0] REG_UCODE_ADDR = 16'h010;
   localparam logic [15:0] REG_UCODE_DATA0 = 16'h011;
   localparam logic [15:0] REG_UCODE_DATA3 = 16'h014;
@@ -28,8 +29,14 @@
   localparam logic [15:0] REG_LOOP1_COUNT = 16'h027;
   localparam logic [15:0] REG_STREAM0_BASE = 16'h030;
   localparam logic [15:0] REG_STREAM5_LENGTH = 16'h03B;
+  localparam logic [15:0] REG_LOAD_LENGTH = 16'h042;
+  localparam logic [15:0] REG_LOAD_MODE = 16'h043;
+  localparam logic [15:0] REG_STORE_LENGTH = 16'h04A;
+  localparam logic [15:0] REG_STORE_MODE = 16'h04B;
   localparam logic [15:0] REG_PERF_CYCLES = 16'h060;
   localparam logic [15:0] REG_PERF_UOPS = 16'h061;
+  localparam logic [15:0] REG_PERF_RBEATS = 16'h062;
+  localparam logic [15:0] REG_PERF_WBEATS = 16'h063;
 
   // CLOCK
   logic clk = 1'b0;
@@ -329,6 +336,224 @@
     end
   end
 
+  // BEAT COUNTERS
+  // R and W handshakes are counted at the ports, and the running totals of
+  // the last eight edges are kept. A read of PERF_RBEATS or PERF_WBEATS
+  // acknowledged at edge a must hold the beats accepted up to edge a - 3,
+  // so every read, in mid-transfer too, has one exact expected value.
+  localparam int unsigned LOAD = 0;
+  localparam int unsigned STORE = 1;
+  localparam int unsigned COUNT_LAG = 3;
+
+  int unsigned beats [0:1] = '{0, 0};             // handshakes since power-up
+  int unsigned beat_history [0:1][0:7];           // beats up to edge n, at n mod 8
+
+  always @(posedge clk) begin
+    if (axi_rvalid && axi_rready)
+      beats[LOAD]++;
+    if (axi_wvalid && axi_wready)
+      beats[STORE]++;
+    beat_history[LOAD][cycle % 8] = beats[LOAD];
+    beat_history[STORE][cycle % 8] = beats[STORE];
+  end
+
+  // The bench follows each kind from the CONTROL writes and STATUS reads that
+  // it sees, and reads the count once STATUS shows a started transfer idle.
+  string       kind_name [0:1] = '{"load", "store"};
+  logic [15:0] count_register [0:1] = '{REG_PERF_RBEATS, REG_PERF_WBEATS};
+  logic [11:0] transfer_length [0:1] = '{12'd0, 12'd0};  // LOAD_LENGTH, STORE_LENGTH as written
+  logic [1:0]  transfer_mode [0:1] = '{2'd0, 2'd0};
+  logic        running [0:1] = '{1'b0, 1'b0};            // started, not yet seen idle
+  logic        ended [0:1] = '{1'b0, 1'b0};              // seen idle, count not yet read
+  logic        counting [0:1] = '{1'b0, 1'b0};           // started since the last reset
+  logic        running_indexed [0:1] = '{1'b0, 1'b0};
+  int unsigned start_beats [0:1] = '{0, 0};              // port beats up to the start's ack
+  int unsigned planned_beats [0:1] = '{0, 0};            // from the start's length and mode
+  int unsigned ends_checked [0:1] = '{0, 0};
+  int unsigned refusals_checked [0:1] = '{0, 0};
+  int unsigned reset_reads = 0;
+  int unsigned resets_seen = 0;
+  int unsigned cut_after_last_beat = 0;
+
+  function automatic int unsigned beats_at(input int unsigned kind, input int unsigned at);
+    return beat_history[kind][at % 8];
+  endfunction
+
+  function automatic int unsigned count_at(input int unsigned kind, input int unsigned at);
+    return counting[kind] ? beats_at(kind, at) - start_beats[kind] : 0;
+  endfunction
+
+  // Unit stride carries four words a beat from a 16-byte aligned address.
+  // Modes 1 and 2 move a beat a word. Mode 3 and lengths above 2048 are
+  // undefined and give 0, so such a transfer is never taken as busy.
+  function automatic int unsigned transfer_beats(input logic [11:0] length, input logic [1:0] mode);
+    if (length > 12'd2048 || mode == 2'd3)
+      return 0;
+    if (mode == 2'd0)
+      return (32'(length) + 3) / 4;
+    return 32'(length);
+  endfunction
+
+  function automatic void note_status(input logic [31:0] status);
+    for (int kind = 0; kind < 2; kind++)
+      if (running[kind] && !status[1 + kind])
+        ended[kind] = 1'b1;
+  endfunction
+
+  task automatic check_count(input int unsigned kind, input string occasion);
+    logic [31:0] rdata;
+    int unsigned expected;
+    if (ctl_hung)
+      return;
+    u_ctl.access(1'b0, count_register[kind], 32'h0, rdata);
+    if (ctl_hung)
+      return;
+    expected = count_at(kind, cycle - 1 - COUNT_LAG);
+    if (rdata != expected)
+      fail($sformatf("%s reads %0d %s, expected %0d (%s beats at the port up to 3 edges before the acknowledge)",
+                     kind == LOAD ? "PERF_RBEATS" : "PERF_WBEATS", rdata, occasion, expected,
+                     kind == LOAD ? "R" : "W"));
+  endtask
+
+  task automatic read_ended_counts();
+    for (int kind = 0; kind < 2; kind++) begin
+      if (ended[kind]) begin
+        check_count(kind, $sformatf("after the %s ended", kind_name[kind]));
+        running[kind] = 1'b0;
+        ended[kind] = 1'b0;
+        ends_checked[kind]++;
+      end
+    end
+  endtask
+
+  task automatic read_status();
+    logic [31:0] rdata;
+    u_ctl.access(1'b0, REG_STATUS, 32'h0, rdata);
+    if (!ctl_hung)
+      note_status(rdata);
+    read_ended_counts();
+  endtask
+
+  // A CONTROL write that starts a load or a store. Where a transfer that the
+  // bench still takes as running could have ended unseen, STATUS is read
+  // first. A start is refused while its kind runs, and an indexed one while
+  // an indexed transfer of the other kind runs. The refusal is only taken as
+  // certain while the running transfer still owes beats at the write's ack,
+  // because STATUS may clear between the bench's read and the write.
+  task automatic start_transfers(input logic [31:0] data);
+    logic [31:0] rdata;
+    logic        asked [0:1];
+    logic        refused [0:1];
+    logic        unsure;
+    int unsigned holder;
+    int unsigned acked;
+
+    asked[LOAD] = data[1];
+    asked[STORE] = data[2];
+    unsure = 1'b0;
+    for (int kind = 0; kind < 2; kind++)
+      if (asked[kind] && (running[kind] || (transfer_mode[kind] == 2'd2 && running[1 - kind] && running_indexed[1 - kind])))
+        unsure = 1'b1;
+    if (unsure)
+      read_status();
+    if (ctl_hung)
+      return;
+
+    // A start that its own running kind will refuse waits until that
+    // transfer has a beat in its count, so that a count cleared by the
+    // refusal shows in the read after it. A transfer of 16 beats or fewer
+    // could end during the wait, so its refused start is not held.
+    for (int kind = 0; kind < 2; kind++) begin
+      if (asked[kind] && running[kind] && planned_beats[kind] > 16) begin
+        while (beats[kind] - start_beats[kind] == 0)
+          next_cycle();
+        repeat (COUNT_LAG)
+          next_cycle();
+      end
+    end
+
+    u_ctl.access(1'b1, REG_CONTROL, data, rdata);
+    acked = cycle - 1;
+
+    // load before store, as the array takes them
+    for (int kind = 0; kind < 2; kind++) begin
+      refused[kind] = 1'b0;
+      if (!asked[kind])
+        continue;
+      holder = kind;
+      if (running[kind]) begin
+        refused[kind] = 1'b1;
+      end else if (transfer_mode[kind] == 2'd2 && running[1 - kind] && running_indexed[1 - kind]) begin
+        refused[kind] = 1'b1;
+        holder = 1 - kind;
+      end
+      if (refused[kind]) begin
+        if (beats_at(holder, acked) - start_beats[holder] >= planned_beats[holder])
+          fail($sformatf("%s start at a time when the running %s may just have ended, the bench cannot tell if it was refused",
+                         kind_name[kind], kind_name[holder]));
+      end else begin
+        running[kind] = 1'b1;
+        counting[kind] = 1'b1;
+        running_indexed[kind] = transfer_mode[kind] == 2'd2;
+        start_beats[kind] = beats_at(kind, acked);
+        planned_beats[kind] = transfer_beats(transfer_length[kind], transfer_mode[kind]);
+      end
+    end
+
+    for (int kind = 0; kind < 2; kind++) begin
+      if (refused[kind]) begin
+        check_count(kind, $sformatf("after a refused %s start", kind_name[kind]));
+        refusals_checked[kind]++;
+      end
+    end
+  endtask
+
+  // Called in the cycle in which a reset falls. A transfer that had all its
+  // beats may have ended without a STATUS read to show it, and its count is
+  // then never read.
+  function automatic void drop_transfers(input logic por);
+    $display("cycle %0d: %s falls with %0d R beats of the load and %0d W beats of the store counted since their starts",
+             cycle, por ? "por_n" : "rst_n", running[LOAD] ? beats[LOAD] - start_beats[LOAD] : 0,
+             running[STORE] ? beats[STORE] - start_beats[STORE] : 0);
+    for (int kind = 0; kind < 2; kind++) begin
+      if (running[kind] && beats[kind] - start_beats[kind] >= planned_beats[kind]) begin
+        $display("cycle %0d: the %s may have ended before the reset, its count was not read", cycle, kind_name[kind]);
+        cut_after_last_beat++;
+      end
+      running[kind] = 1'b0;
+      ended[kind] = 1'b0;
+      counting[kind] = 1'b0;
+      running_indexed[kind] = 1'b0;
+      transfer_length[kind] = '0;
+      transfer_mode[kind] = '0;
+    end
+  endfunction
+
+  // The first read is presented in the first cycle after the release and
+  // held through the rest of the reset. Which register goes first alternates
+  // from one reset to the next, starting with PERF_WBEATS after por_n.
+  task automatic check_reset_counts(input logic por);
+    int unsigned first;
+    first = (resets_seen + (por ? 1 : 0)) % 2;
+    check_count(first, "in the first request after the reset");
+    check_count(1 - first, "after the reset");
+    resets_seen++;
+    reset_reads += 2;
+  endtask
+
+  task automatic close_transfers();
+    if (running[LOAD] || running[STORE])
+      read_status();
+    for (int kind = 0; kind < 2; kind++)
+      if (running[kind])
+        fail($sformatf("%s still running at END, so its count was never read", kind_name[kind]));
+    $display("beat counters: %0d loads and %0d stores checked at their end, %0d refused starts, %0d reads after %0d resets",
+             ends_checked[LOAD], ends_checked[STORE], refusals_checked[LOAD] + refusals_checked[STORE], reset_reads,
+             resets_seen);
+    if (cut_after_last_beat != 0)
+      $display("beat counters: %0d transfers cut by a reset after their last beat were not read", cut_after_last_beat);
+  endtask
+
   // SHADOW OF THE KERNEL REGISTERS
   logic [127:0] ucode [0:511];
   logic [31:0]  ucode_staged [0:2];
@@ -476,6 +701,14 @@
       kernel_regs[addr - REG_KERNEL_START] = data;
     if (addr >= REG_STREAM0_BASE && addr <= REG_STREAM5_LENGTH && addr[0])
       stream_length[(addr - REG_STREAM0_BASE) >> 1] = data[11:0];
+    if (addr == REG_LOAD_LENGTH)
+      transfer_length[LOAD] = data[11:0];
+    if (addr == REG_LOAD_MODE)
+      transfer_mode[LOAD] = data[1:0];
+    if (addr == REG_STORE_LENGTH)
+      transfer_length[STORE] = data[11:0];
+    if (addr == REG_STORE_MODE)
+      transfer_mode[STORE] = data[1:0];
     if (addr == REG_CONTROL && data[0]) begin
       kernel_started = 1'b1;
       count_kernel();
@@ -483,6 +716,8 @@
   endfunction
 
   function automatic void snoop_read(input logic [15:0] addr, input logic [31:0] data);
+    if (addr == REG_STATUS)
+      note_status(data);
     if (addr == REG_PERF_CYCLES) begin
       perf_cycles = data;
       perf_cycles_read = 1'b1;
@@ -531,6 +766,93 @@
     $display("FIGURE window_end_ns %0.3f", window_end / 1ns);
   endfunction
 
+`ifdef SPA_PROBES
+  // MICROINSTRUCTION BROADCAST
+  // These probes name registers inside the design. Sign-off refuses a bench
+  // that does, and neither the netlists nor the flattened mutant builds keep
+  // these names, so the probes are built only with SPA_PROBES, on RTL. A
+  // word read from a microcode macro at edge n must stand in all four
+  // cluster input registers from edge n + 4, and no cluster input register
+  // may hold a valid microinstruction at any other time.
+  localparam int unsigned UOP_DELAY = 4;
+
+  logic         uop_read [0:7];                   // macro read at edge n, at n mod 8
+  logic         uop_macro [0:7];
+  logic [127:0] uop_word [0:7];
+  logic [3:0]   cluster_valid;
+  logic [3:0]   cluster_last;
+  logic [104:0] cluster_uop [0:3];
+  int unsigned  uops_checked = 0;
+  int unsigned  kernel_uops_checked = 0;          // since the last kernel end or reset
+  int unsigned  kernels_checked = 0;
+
+  initial
+    for (int i = 0; i < 8; i++)
+      uop_read[i] = 1'b0;
+
+  assign cluster_valid = {dut.u_cluster_3.uop_valid_q, dut.u_cluster_2.uop_valid_q,
+                          dut.u_cluster_1.uop_valid_q, dut.u_cluster_0.uop_valid_q};
+  assign cluster_last = {dut.u_cluster_3.uop_last_q, dut.u_cluster_2.uop_last_q,
+                         dut.u_cluster_1.uop_last_q, dut.u_cluster_0.uop_last_q};
+  assign cluster_uop[0] = dut.u_cluster_0.uop_q;
+  assign cluster_uop[1] = dut.u_cluster_1.uop_q;
+  assign cluster_uop[2] = dut.u_cluster_2.uop_q;
+  assign cluster_uop[3] = dut.u_cluster_3.uop_q;
+
+  always @(posedge clk) begin
+    int unsigned previous;
+    int unsigned due;
+
+    // microcode read at this edge
+    uop_read[cycle % 8] = !in_reset && ((dut.u_useq.u_ucode_0.ce && !dut.u_useq.u_ucode_0.we) ||
+                                        (dut.u_useq.u_ucode_1.ce && !dut.u_useq.u_ucode_1.we));
+    uop_macro[cycle % 8] = dut.u_useq.u_ucode_1.ce && !dut.u_useq.u_ucode_1.we;
+
+    // the word of the read one edge earlier
+    previous = (cycle - 1) % 8;
+    if (uop_read[previous])
+      uop_word[previous] = uop_macro[previous] ? dut.u_useq.u_ucode_1.rdata : dut.u_useq.u_ucode_0.rdata;
+
+    // cluster input registers as loaded at the previous edge
+    due = (cycle - 1 - UOP_DELAY) % 8;
+    if (!in_reset && check_on) begin
+      for (int c = 0; c < 4; c++) begin
+        if (cluster_valid[c] && !uop_read[due])
+          fail($sformatf("cluster %0d input register holds a microinstruction %0d edges after an edge without a microcode read",
+                         c, UOP_DELAY));
+        else if (!cluster_valid[c] && uop_read[due])
+          fail($sformatf("cluster %0d input register lacks the microinstruction read %0d edges before", c, UOP_DELAY));
+        else if (uop_read[due] && cluster_uop[c] != uop_word[due][104:0])
+          fail($sformatf("cluster %0d input register holds 0x%027x, the microcode read %0d edges earlier gave 0x%027x",
+                         c, cluster_uop[c], UOP_DELAY, uop_word[due][104:0]));
+      end
+      if (uop_read[due] && cluster_last != 4'h0 && cluster_last != 4'hF)
+        fail($sformatf("the clusters disagree on the kernel's last microinstruction (uop_last_q 0x%x)", cluster_last));
+      if (uop_read[due]) begin
+        uops_checked++;
+        kernel_uops_checked++;
+      end
+    end
+
+    // every kernel that ends must have had its microinstructions checked
+    if (in_reset) begin
+      kernel_uops_checked = 0;
+    end else if (dut.u_useq.kernel_done) begin
+      if (kernel_uops_checked == 0)
+        fail("a kernel ended without one microinstruction checked at the clusters");
+      kernels_checked++;
+      kernel_uops_checked = 0;
+    end
+  end
+
+  function automatic void probe_summary();
+    $display("microinstruction probe: %0d microinstructions checked in all four clusters, %0d kernels ended",
+             uops_checked, kernels_checked);
+    if (kernel_started && kernels_checked == 0)
+      fail("the script started a kernel, but no kernel ended under the microinstruction probe");
+  endfunction
+`endif
+
   // MEMORY CHECK
   logic [127:0] expect_image [0:WORDS-1];
   logic [15:0]  check_image [0:WORDS-1];
@@ -644,6 +966,7 @@
     drain_cycle = cycle;
     quiet_from = cycle + RESET_LATENCY;
     reset_shadow();
+    drop_transfers(por);
     $display("cycle %0d: %s low for %0d cycles, AXI channel %0d stalled, %s", cycle, por ? "por_n" : "rst_n", pulse,
              channel, u_mem.burst_state());
     repeat (pulse)
@@ -701,13 +1024,20 @@
         OP_END: begin
           if (window_open)
             fail("measurement window still open at END");
+          close_transfers();
+`ifdef SPA_PROBES
+          probe_summary();
+`endif
           check_memory();
           if (window_done)
             print_figures();
           finish_run();
         end
         OP_WR: begin
-          u_ctl.access(1'b1, addr, data, rdata);
+          if (addr == REG_CONTROL && (data[1] || data[2]))
+            start_transfers(data);
+          else
+            u_ctl.access(1'b1, addr, data, rdata);
           snoop_write(addr, data);
         end
         OP_RD: begin
@@ -741,8 +1071,14 @@
               window_done = 1'b1;
               window_end = $realtime;
             end
-            3: reset_event(1'b0, arg);
-            4: reset_event(1'b1, arg);
+            3: begin
+              reset_event(1'b0, arg);
+              check_reset_counts(1'b0);
+            end
+            4: begin
+              reset_event(1'b1, arg);
+              check_reset_counts(1'b1);
+            end
             default: fail($sformatf("unknown EVENT action %0d", data));
           endcase
         end
@@ -752,6 +1088,8 @@
         end
       endcase
 
+      if (!ctl_hung)
+        read_ended_counts();
       if (ctl_hung) begin
         u_mem.report_state();
         finish_run();
