--- a/tb/spa_axi_mem.sv
+++ b/tb/spa_axi_mem.sv
@@ -40,6 +40,7 @@
   input  int unsigned  stall_level,        // 0 never stalls
   input  logic         arm,                // hold W and R at half a burst
   input  logic [5:1]   stall_force,        // 1 AW, 2 W, 3 AR, 4 R, 5 B
+  input  int unsigned  response_delay,     // B this many cycles after its AW, 0 by the stall pattern
   input  logic         check_on,
   input  logic         quiet,              // no valid or ready from the master
   input  logic         drain,              // no new AW or AR, new W beats without strobes
@@ -78,6 +79,8 @@
   beat_t     w_queue  [$];
   response_t b_queue  [$];
   burst_t    ar_queue [$];
+  int unsigned aw_cycles [$];              // AW handshake of each open AW burst
+  int unsigned b_due [$];                  // handshake cycle of each pending B
 
   int unsigned w_index = 0;                // beats written of the head AW burst
   logic [1:0]  w_resp = OKAY;               // of the head AW burst
@@ -264,6 +267,8 @@
       w_queue.delete();
       b_queue.delete();
       ar_queue.delete();
+      aw_cycles.delete();
+      b_due.delete();
       w_index = 0;
       w_resp = OKAY;
       r_index = 0;
@@ -286,14 +291,18 @@
     end else begin
 
       // HANDSHAKES
-      if (axi_awvalid && axi_awready)
+      if (axi_awvalid && axi_awready) begin
         aw_queue.push_back({axi_awid, axi_awaddr, axi_awlen, axi_awsize});
+        aw_cycles.push_back(cycle);
+      end
       if (axi_wvalid && axi_wready)
         w_queue.push_back({axi_wdata, axi_wstrb, axi_wlast});
       if (axi_arvalid && axi_arready)
         ar_queue.push_back({axi_arid, axi_araddr, axi_arlen, axi_arsize});
-      if (axi_bvalid && axi_bready)
+      if (axi_bvalid && axi_bready) begin
         void'(b_queue.pop_front());
+        void'(b_due.pop_front());
+      end
       if (axi_rvalid && axi_rready) begin
         beats_read++;
         if (axi_rlast) begin
@@ -318,6 +327,7 @@
         write_beat(burst, beat);
         if (w_index == 32'(burst.len)) begin
           b_queue.push_back({burst.id, w_resp});
+          b_due.push_back(aw_cycles.pop_front() + response_delay);
           void'(aw_queue.pop_front());
           w_index = 0;
           w_resp = OKAY;
@@ -359,7 +369,7 @@
       end
 
       if (!(axi_bvalid && !axi_bready)) begin
-        if (b_queue.size() > 0 && !stall(5)) begin
+        if (b_queue.size() > 0 && (response_delay == 0 ? !stall(5) : cycle + 1 >= b_due[0])) begin
           axi_bvalid <= 1'b1;
           axi_bid <= b_queue[0].id;
           axi_bresp <= b_queue[0].resp;
--- a/tb/spa_tb.sv
+++ b/tb/spa_tb.sv
@@ -203,6 +203,7 @@
   int unsigned stall_channel = 0;
   logic [5:1]  stall_force;
   logic        arm = 1'b0;
+  int unsigned response_delay = 0;
 
   assign stall_force = (cycle < stall_until && stall_channel != 0) ? 5'(1 << (stall_channel - 1)) : 5'b0;
 
@@ -245,6 +246,7 @@
     .stall_level (stall_level),
     .arm         (arm),
     .stall_force (stall_force),
+    .response_delay (response_delay),
     .check_on    (check_on),
     .quiet       (quiet_axi),
     .drain       (drain_window),
@@ -979,6 +981,314 @@
     release_cycle = cycle;
   endtask
 
+  // UNANSWERED WRITES
+  // Sequences that run after the case's END, in the runs strided and
+  // reset_rst. Their stores go to 0x41000000, outside the decoded 1 MiB, so
+  // the memory image that the case compared stays as it was. The memory holds
+  // AWREADY and WREADY high and gives each B a fixed number of cycles after
+  // its AW, so that every write of the store is unanswered at once.
+  localparam logic [15:0] REG_ID = 16'h000;
+  localparam logic [15:0] REG_ERROR = 16'h003;
+  localparam logic [15:0] REG_IRQ_STATUS = 16'h004;
+  localparam logic [15:0] REG_IRQ_ENABLE = 16'h005;
+  localparam logic [15:0] REG_STORE_ADDR = 16'h048;
+  localparam logic [15:0] REG_STORE_STRIDE = 16'h049;
+  localparam logic [15:0] REG_STORE_SRF = 16'h04C;
+  localparam logic [31:0] ID_VALUE = 32'h5350_4101;
+  localparam logic [31:0] UNDECODED_ADDR = 32'h4100_0000;
+  localparam int unsigned DONE_DELAY = 5;         // last B to SBUSY clear and SDONE set
+  localparam int unsigned DRAIN_EXIT = 6;         // last B of the drain to the exit from reset
+  localparam int unsigned LATEST_ACK = 7;
+
+  logic        write_watch = 1'b0;
+  logic        exit_watch = 1'b0;
+  int unsigned aw_seen = 0;                       // since the store's start
+  int unsigned b_seen = 0;
+  int unsigned most_unanswered = 0;
+  int unsigned last_b_cycle = 0;
+  int unsigned last_aw_cycle = 0;
+  logic        irq_seen = 1'b0;
+  int unsigned irq_cycle = 0;                     // first edge with ctl_irq high
+  int unsigned exit_aw = 0;                       // since the held read's ack
+  int unsigned exit_b = 0;
+  int unsigned stray_b = 0;
+  int unsigned stray_b_cycle = 0;
+
+  always @(posedge clk) begin
+    if (write_watch) begin
+      if (axi_awvalid && axi_awready) begin
+        aw_seen++;
+        last_aw_cycle = cycle;
+      end
+      if (axi_bvalid && axi_bready) begin
+        b_seen++;
+        last_b_cycle = cycle;
+      end
+      if (aw_seen > b_seen && aw_seen - b_seen > most_unanswered)
+        most_unanswered = aw_seen - b_seen;
+      if (ctl_irq && !irq_seen) begin
+        irq_seen = 1'b1;
+        irq_cycle = cycle;
+      end
+    end
+    if (exit_watch) begin
+      if (axi_awvalid && axi_awready)
+        exit_aw++;
+      if (axi_bvalid && axi_bready) begin
+        exit_b++;
+        if (exit_b > exit_aw) begin
+          if (stray_b == 0)
+            stray_b_cycle = cycle;
+          stray_b++;
+        end
+      end
+    end
+  end
+
+  task automatic write_register(input logic [15:0] addr, input logic [31:0] data);
+    logic [31:0] rdata;
+    u_ctl.access(1'b1, addr, data, rdata);
+  endtask
+
+  task automatic wait_array_idle();
+    logic [31:0] rdata;
+    do
+      u_ctl.access(1'b0, REG_STATUS, 32'h0, rdata);
+    while (rdata[2:0] != 3'b000 && !ctl_hung);
+  endtask
+
+  task automatic wait_memory_idle(input int unsigned limit);
+    int unsigned deadline;
+    deadline = cycle + limit;
+    while ((u_mem.open_transfers() != 0 || !mem_idle) && cycle < deadline)
+      next_cycle();
+    if (u_mem.open_transfers() != 0) begin
+      fail($sformatf("AXI transfers still open %0d cycles after the store", limit));
+      u_mem.report_state();
+    end
+  endtask
+
+  // A strided store from SRF bank 1 row 0 with SDONE as the only interrupt.
+  task automatic start_store(input int unsigned length, input int unsigned stride, input int unsigned delay);
+    wait_array_idle();
+    stall_level = 0;
+    response_delay = delay;
+    write_register(REG_IRQ_ENABLE, 32'h0);
+    write_register(REG_IRQ_STATUS, 32'hF);
+    write_register(REG_ERROR, 32'hF);
+    write_register(REG_STORE_ADDR, UNDECODED_ADDR);
+    write_register(REG_STORE_STRIDE, stride);
+    write_register(REG_STORE_LENGTH, length);
+    write_register(REG_STORE_MODE, 32'h1);
+    write_register(REG_STORE_SRF, 32'h100);
+    write_register(REG_IRQ_ENABLE, 32'h4);
+    if (ctl_irq)
+      fail("ctl_irq is high before the store starts, with only SDONE enabled and IRQ_STATUS cleared");
+    aw_seen = 0;
+    b_seen = 0;
+    last_aw_cycle = 0;
+    most_unanswered = 0;
+    irq_seen = 1'b0;
+    write_watch = 1'b1;
+    write_register(REG_CONTROL, 32'h4);
+  endtask
+
+  // The test needs every write unanswered at one time. A design that issues
+  // its AWs more slowly than the memory answers would not reach that, and
+  // the run then fails rather than pass untested.
+  function automatic void check_unanswered(input int unsigned length);
+    if (aw_seen != length)
+      fail($sformatf("store of %0d words made %0d AW handshakes", length, aw_seen));
+    if (most_unanswered != length)
+      fail($sformatf("store of %0d words had at most %0d writes unanswered, the check needs all of them",
+                     length, most_unanswered));
+  endfunction
+
+  // SBUSY clears and SDONE is set DONE_DELAY edges after the last B
+  // handshake. A read acknowledged before that edge must show the store busy
+  // and not done, and a read first sampled at it or later must show it done.
+  // Reads in between may show either.
+  logic        poll_busy;
+  logic        poll_early [0:1];                 // STATUS, IRQ_STATUS
+  logic        poll_overdue;
+
+  function automatic logic done_owed(input int unsigned length, input int unsigned at);
+    return b_seen < length || at < last_b_cycle + DONE_DELAY;
+  endfunction
+
+  task automatic read_done(input int unsigned which, input int unsigned length, output logic done);
+    logic [31:0] rdata;
+    string       field;
+    int unsigned requested;
+    int unsigned acked;
+
+    field = which == 0 ? "STATUS.SBUSY" : "IRQ_STATUS.SDONE";
+    requested = cycle;
+    u_ctl.access(1'b0, which == 0 ? REG_STATUS : REG_IRQ_STATUS, 32'h0, rdata);
+    acked = cycle - 1;
+    done = (which == 0) ? !rdata[2] : rdata[2];
+    if (which == 0)
+      poll_busy = rdata[2];
+    if (done && done_owed(length, acked)) begin
+      if (b_seen < length && !poll_early[which])
+        fail($sformatf("%s reads %0d with %0d of the store's %0d write responses received",
+                       field, rdata[2], b_seen, length));
+      else if (!poll_early[which])
+        fail($sformatf("%s reads %0d in a read acknowledged %0d cycles after the store's last write response, before the %0d that the store takes",
+                       field, rdata[2], acked - last_b_cycle, DONE_DELAY));
+      poll_early[which] = 1'b1;
+    end else if (!done && !done_owed(length, requested)) begin
+      fail($sformatf("%s reads %0d in a read first sampled %0d cycles after the store's last write response, the store takes %0d",
+                     field, rdata[2], requested - last_b_cycle, DONE_DELAY));
+      poll_overdue = 1'b1;
+    end
+  endtask
+
+  // STATUS and IRQ_STATUS are read in turn until shortly before the last B is
+  // due. Then the field named by probed is read once so that a 3-cycle
+  // acknowledge falls on the edge before SBUSY clears, and once first sampled
+  // at that edge, and the reads go on in turn until SBUSY reads clear.
+  task automatic store_done_sequence(input int unsigned length, input int unsigned stride, input int unsigned delay,
+                                     input int unsigned probed);
+    int unsigned limit;
+    int unsigned deadline;
+    int unsigned change;
+    int unsigned reads;
+    logic        done;
+    logic        probe_early;
+    logic        probe_late;
+    string       probe_text [0:2];
+
+    start_store(length, stride, delay);
+    limit = 2 * length + delay + 1000;
+    deadline = cycle + limit;
+    poll_busy = 1'b1;
+    poll_early = '{1'b0, 1'b0};
+    poll_overdue = 1'b0;
+    reads = 0;
+    while (!poll_overdue && !ctl_hung && cycle < deadline && (aw_seen < length || cycle + 16 < last_aw_cycle + delay)) begin
+      read_done(reads % 2, length, done);
+      reads++;
+    end
+
+    // the edge at which the store should be done
+    change = last_aw_cycle + delay + DONE_DELAY;
+    probe_early = 1'b0;
+    probe_late = 1'b0;
+    if (!poll_overdue && !ctl_hung && cycle < deadline) begin
+      while (cycle < change - EARLIEST_ACK - 1)
+        next_cycle();
+      read_done(probed, length, probe_early);
+      while (cycle < change)
+        next_cycle();
+      read_done(probed, length, probe_late);
+    end
+
+    reads = probed + 1;
+    while ((poll_busy || reads % 2 == 1) && !poll_overdue && !ctl_hung) begin
+      read_done(reads % 2, length, done);
+      reads++;
+      if (poll_busy && !poll_overdue && cycle > deadline) begin
+        fail($sformatf("store of %0d words still busy after %0d cycles, with %0d write responses received",
+                       length, limit, b_seen));
+        poll_overdue = 1'b1;
+      end
+    end
+
+    // the rest of the responses, if the store was reported done early
+    while (b_seen < aw_seen && cycle < deadline)
+      next_cycle();
+    if (irq_seen && irq_cycle < last_b_cycle)
+      fail($sformatf("ctl_irq rose %0d cycles before the store's last write response", last_b_cycle - irq_cycle));
+    else if (!irq_seen && !poll_overdue)
+      fail("ctl_irq never rose for the store, with SDONE enabled");
+    else if (irq_seen && irq_cycle != last_b_cycle + DONE_DELAY)
+      fail($sformatf("ctl_irq rose %0d cycles after the store's last write response, SDONE is set after %0d",
+                     irq_cycle - last_b_cycle, DONE_DELAY));
+    check_unanswered(length);
+    probe_text[0] = probed == 0 ? "STATUS" : "IRQ_STATUS";
+    probe_text[1] = probe_early ? "done" : "not done";
+    probe_text[2] = probe_late ? "done" : "not done";
+    $display("cycle %0d: store of %0d words, stride %0d, B %0d cycles after AW: %0d writes unanswered at most, last B at cycle %0d, ctl_irq high at %0d, %s reads around it %s and %s",
+             cycle, length, stride, delay, most_unanswered, last_b_cycle, irq_cycle,
+             probe_text[0], probe_text[1], probe_text[2]);
+
+    wait_memory_idle(delay + 1000);
+    write_watch = 1'b0;
+    write_register(REG_IRQ_ENABLE, 32'h0);
+    write_register(REG_IRQ_STATUS, 32'hF);
+    write_register(REG_ERROR, 32'hF);
+  endtask
+
+  // Once every AW of the store is accepted, rst_n falls for 3 cycles, and a
+  // read of ID is requested during the pulse and held. The array leaves
+  // reset DRAIN_EXIT edges after the last B handshake of the drain, and the
+  // held read is served as one first sampled at that edge. No B may come
+  // after its acknowledge.
+  task automatic reset_drain_sequence(input int unsigned length, input int unsigned stride, input int unsigned delay);
+    logic [31:0] rdata;
+    int unsigned acked;
+    int unsigned deadline;
+
+    start_store(length, stride, delay);
+    deadline = cycle + 4 * length + 200;
+    while (aw_seen < length && cycle < deadline)
+      next_cycle();
+    if (aw_seen < length) begin
+      fail($sformatf("store of %0d words made only %0d AW handshakes in %0d cycles, the reset was not tried",
+                     length, aw_seen, 4 * length + 200));
+      return;
+    end
+
+    exit_aw = 0;
+    exit_b = 0;
+    stray_b = 0;
+    fork
+      reset_event(1'b0, 8'h38);
+      begin
+        next_cycle();
+        u_ctl.access(1'b0, REG_ID, 32'h0, rdata);
+        acked = cycle - 1;
+        exit_watch = 1'b1;
+      end
+    join
+    if (ctl_hung)
+      return;
+    if (rdata != ID_VALUE)
+      fail($sformatf("ID read held through the reset returns 0x%08x", rdata));
+    if (b_seen < length)
+      fail($sformatf("ID read held through the reset acknowledged with %0d of the store's %0d write responses received",
+                     b_seen, length));
+    else if (acked < last_b_cycle + DRAIN_EXIT + EARLIEST_ACK || acked > last_b_cycle + DRAIN_EXIT + LATEST_ACK)
+      fail($sformatf("ID read held through the reset acknowledged %0d cycles after the last write response, allowed %0d to %0d",
+                     acked - last_b_cycle, DRAIN_EXIT + EARLIEST_ACK, DRAIN_EXIT + LATEST_ACK));
+
+    // responses still due after the ack, if the array left reset early
+    deadline = cycle + delay + 1000;
+    while (b_seen < aw_seen && cycle < deadline)
+      next_cycle();
+    wait_memory_idle(1000);
+    repeat (20)
+      next_cycle();
+    exit_watch = 1'b0;
+    write_watch = 1'b0;
+    if (stray_b != 0)
+      fail($sformatf("%0d B responses arrived after the array left reset with no write outstanding, the first at cycle %0d",
+                     stray_b, stray_b_cycle));
+    check_unanswered(length);
+    $display("cycle %0d: rst_n drain of a store of %0d words, B %0d cycles after AW: last of %0d B at cycle %0d, held ID read acknowledged at %0d",
+             cycle, length, delay, b_seen, last_b_cycle, acked);
+  endtask
+
+  task automatic unanswered_writes(input string name);
+    if (name == "strided") begin
+      store_done_sequence(256, 8, 712, 0);
+      store_done_sequence(2048, 8, 2300, 1);
+    end
+    if (name == "reset_rst")
+      reset_drain_sequence(256, 16, 1200);
+  endtask
+
   // SCRIPT
   initial begin
     string       name;
@@ -1031,6 +1341,8 @@
           check_memory();
           if (window_done)
             print_figures();
+          if (!ctl_hung)
+            unanswered_writes(name);
           finish_run();
         end
         OP_WR: begin
