// Outstanding read bound of the load side, proved by k-induction.
module lsu_read_bound #(
  parameter integer LIMIT = 128
) (
  input          clk,
  input          reset,
  input          draining,
  input          start,
  input  [1:0]   mode,
  input  [31:0]  addr,
  input  [31:0]  stride,
  input  [11:0]  count,
  input          index_valid,
  input  [31:0]  index_data,
  input          arready,
  input          rvalid,
  input  [127:0] rdata,
  input  [1:0]   rresp,
  input          rlast,
  input  [3:0]   ld_credit
);

  wire         arvalid;
  wire [31:0]  araddr;
  wire [7:0]   arlen;
  wire [2:0]   arsize;
  wire         rready;
  wire         index_pop;
  wire [1:0]   index_lane;
  wire [3:0]   ld_valid;
  wire [127:0] ld_data;
  wire         active;
  wire         error;
  wire         idle;
  wire         busy;

  spa_lsu_rd dut (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (1'b0),
    .draining    (draining),
    .start       (start),
    .mode        (mode),
    .addr        (addr),
    .stride      (stride),
    .count       (count),
    .index_valid (index_valid),
    .index_data  (index_data),
    .index_pop   (index_pop),
    .index_lane  (index_lane),
    .arvalid     (arvalid),
    .araddr      (araddr),
    .arlen       (arlen),
    .arsize      (arsize),
    .arready     (arready),
    .rvalid      (rvalid),
    .rdata       (rdata),
    .rresp       (rresp),
    .rlast       (rlast),
    .rready      (rready),
    .ld_valid    (ld_valid),
    .ld_data     (ld_data),
    .ld_credit   (ld_credit),
    .active      (active),
    .error       (error),
    .idle        (idle),
    .busy        (busy)
  );

  // RESET IN THE FIRST CYCLE
  reg started = 1'b0;

  always @(posedge clk)
    started <= 1'b1;

  always @(*)
    if (!started)
      assume (reset);

  // COMMAND LENGTH
  always @(*)
    if (start)
      assume (count <= 12'd2048);

  // READ SLAVE
  // The slave is kept as two counts, the ARs it has accepted and the beats
  // it still owes them. Any in-order AXI4 slave obeys the rules below, and
  // so does one that moves beats from one accepted AR to another, so the
  // proof covers more than AXI4 allows. A reset clears the slave too, as
  // por_n does with the NoC, and the drain leaves nothing owed.
  reg  [8:0]  accepted;
  reg  [11:0] owed;
  wire        ar_handshake = arvalid && arready;
  wire        r_handshake = rvalid && rready;
  wire [12:0] owed_most = {accepted, 4'd0};

  always @(posedge clk) begin
    if (reset) begin
      accepted <= 9'd0;
      owed <= 12'd0;
    end else begin
      accepted <= accepted + {8'd0, ar_handshake} - {8'd0, r_handshake && rlast};
      owed <= owed + (ar_handshake ? {4'd0, arlen} + 12'd1 : 12'd0) - {11'd0, r_handshake};
    end
  end

  always @(*) begin
    if (started && !reset && r_handshake) begin
      assume (accepted != 9'd0);

      if (rlast)
        assume ({1'b0, owed} <= owed_most - 13'd15);
      else
        assume ({3'd0, owed} > {3'd0, accepted});
    end
  end

  // BEAT LEDGER
  // Beats of the running unit-stride load counted since it began: issued to
  // the AR queue, accepted with their AR, handshaken on R and written to the
  // load buffer. Each invariant below then links neighbouring stages only,
  // which keeps the solver away from long sums.
  reg [15:0] issued_beats;
  reg [15:0] accepted_beats;
  reg [15:0] returned_beats;
  reg [15:0] written_beats;

  always @(posedge clk) begin
    if (reset || dut.begin_load) begin
      issued_beats <= 16'd0;
      accepted_beats <= 16'd0;
      returned_beats <= 16'd0;
      written_beats <= 16'd0;
    end else begin
      if (dut.issue)
        issued_beats <= issued_beats + dut.u_agen.req_len + 16'd1;

      if (ar_handshake)
        accepted_beats <= accepted_beats + arlen + 16'd1;

      if (r_handshake)
        returned_beats <= returned_beats + 16'd1;

      if (dut.entry_ready)
        written_beats <= written_beats + 16'd1;
    end
  end

  // DESIGN STATE
  // Counts are widened to 16 bits, so that no sum below wraps. A beat
  // handshaken at the pins is counted by the unit one cycle later, and is
  // pending until then.
  wire        stored_valid = dut.u_ar.stored_count != 1'b0;
  wire        skid_valid = dut.u_ar.skid_valid;
  wire        head_valid = dut.u_ar.valid;
  wire [15:0] stored_beats = dut.u_ar.stored[35:32] + 16'd1;
  wire [15:0] skid_beats = dut.u_ar.skid[35:32] + 16'd1;
  wire [15:0] head_beats = dut.u_ar.data[35:32] + 16'd1;
  wire [15:0] queued = stored_valid + skid_valid + head_valid;
  wire [15:0] queued_beats = (stored_valid ? stored_beats : 16'd0) +
                             (skid_valid ? skid_beats : 16'd0) +
                             (head_valid ? head_beats : 16'd0);

  wire [15:0] slave_accepted = accepted;
  wire [15:0] slave_owed = owed;
  wire [15:0] pending = dut.r_valid && dut.r_ready;
  wire [15:0] pending_last = dut.r_valid && dut.r_ready && dut.r_last;

  wire        unit = dut.unit;
  wire        finished = dut.final_stage != 2'd0;
  wire [15:0] entries = dut.last_entry + 16'd1;
  wire [15:0] words = dut.final_word + 16'd1;
  // The send counter wraps after entry 511 of a 2,048-word load, so a load
  // that has sent its last entry counts all of them.
  wire [15:0] sent = finished ? entries : dut.send_entry;
  wire [7:0]  buffered = dut.buffer_write - dut.buffer_read;
  wire [15:0] unsent = buffered;
  wire [15:0] entry_ready = dut.entry_ready;
  wire [15:0] reserved = 16'd128 - dut.buffer_free;
  wire [15:0] received = dut.received;
  wire [15:0] filled = (received + (received == words ? 16'd3 : 16'd0)) >> 2;
  wire [15:0] tags = dut.tag_count;

  wire [15:0] produced = dut.u_agen.produced;
  wire [15:0] remain = dut.u_agen.remain;
  wire [15:0] request = !dut.u_agen.req_valid ? 16'd0 : unit ? dut.u_agen.req_len + 16'd1 : 16'd1;
  wire [15:0] issued = produced - request;
  wire [4:0]  burst = dut.u_agen.addend[8:4];

  // BOUND
  always @(*)
    if (started)
      bound: assert (dut.ar_outstanding <= LIMIT);

  // INVARIANTS
  // The prefix of a label names its share (control, unit, single). Each
  // proof task asserts one share and assumes the others as they held one
  // cycle earlier.
  always @(*) begin
    if (started) begin
      // slave and outstanding count
      control_owed_least: assert (slave_owed >= slave_accepted);
      control_owed_most: assert ({1'b0, owed} <= owed_most);
      control_outstanding: assert (dut.ar_outstanding + dut.u_ar.offered == slave_accepted + head_valid + pending_last);

      // AR queue
      control_store_write: assert (dut.u_ar.u_store.write_ptr == 1'b0);
      control_store_read: assert (dut.u_ar.u_store.read_ptr == 1'b0);
      control_skid: assert (!skid_valid || head_valid);
      control_offered: assert (!dut.u_ar.offered || head_valid);
      control_credits: assert (dut.ar_credits >= queued + dut.u_ar.taken);
      control_taken: assert (!dut.u_ar.taken || accepted != 9'd0);

      // no load
      if (!active) begin
        control_idle_generator: assert (!dut.u_agen.running);
        control_idle_request: assert (!dut.u_agen.req_valid);
        control_idle_queue: assert (queued == 16'd0);
        control_idle_slave: assert (accepted == 9'd0);
        control_idle_beat: assert (pending == 16'd0);
        control_idle_entry: assert (!dut.entry_ready);
        control_idle_buffer: assert (buffered == 8'd0);
        control_idle_free: assert (dut.buffer_free == 8'd128);
        control_idle_tags: assert (dut.tag_count == 5'd0);
        control_idle_final: assert (dut.final_stage == 2'd0);
      end

      // any load
      if (active) begin
        control_load_mode: assert (dut.u_agen.unit == unit);
        control_load_kind: assert (!(dut.u_agen.unit && dut.u_agen.indexed));
        control_load_done: assert (dut.u_agen.running || remain == 16'd0);
        control_load_running: assert (!dut.u_agen.running || remain != 16'd0);
        control_load_final: assert (dut.final_stage != 2'd3);
        control_load_send: assert (finished || dut.send_entry <= dut.last_entry);
        control_load_length: assert (dut.final_word <= 12'd2047);
        control_load_free: assert (dut.buffer_free <= 8'd128);
        control_load_sent: assert (sent <= entries);
        control_load_request: assert (request <= produced);
      end

      // unit-stride load
      if (active && unit) begin
        unit_length: assert (produced + remain == entries);
        unit_addend_running: assert (!dut.u_agen.addend_ready || dut.u_agen.running);
        unit_addend_shape: assert (!dut.u_agen.addend_ready || (dut.u_agen.addend[31:9] == 23'd0 && dut.u_agen.addend[3:0] == 4'd0));
        unit_burst: assert (!dut.u_agen.addend_ready || (burst != 5'd0 && burst <= 5'd16 && burst <= remain));
        unit_reserved: assert (reserved == issued - sent);
        unit_issued_range: assert (issued_beats <= entries);
        unit_accepted_range: assert (accepted_beats <= issued_beats);
        unit_returned_range: assert (returned_beats <= accepted_beats);
        unit_written_range: assert (written_beats <= returned_beats);
        unit_issued: assert (issued_beats == issued);
        unit_queue: assert (accepted_beats + queued_beats <= issued_beats);
        unit_owed: assert (accepted_beats == slave_owed + returned_beats);
        unit_returned: assert (written_beats + entry_ready + pending <= returned_beats);
        unit_written: assert (sent + unsent <= written_beats);
        unit_tags: assert (dut.tag_count == 5'd0);
      end

      // strided or indexed load
      if (active && !unit) begin
        single_length: assert (produced + remain == words);
        single_issue_word: assert (dut.issue_word == issued[1:0]);
        single_reserved: assert (reserved == ((issued + 16'd3) >> 2) - sent);
        single_filled: assert (sent + unsent + entry_ready <= filled);
        single_issued: assert (received + pending + slave_accepted + queued <= issued);
        single_tags: assert (tags == issued - received);
        single_tag_limit: assert (dut.tag_count <= 5'd16);
        single_slot: assert (dut.slot == received[1:0]);
        single_owed: assert (slave_owed == slave_accepted);
        single_request: assert (!dut.u_agen.req_valid || dut.u_agen.req_len == 4'd0);
        single_stored: assert (!stored_valid || dut.u_ar.stored[35:32] == 4'd0);
        single_skid: assert (!skid_valid || dut.u_ar.skid[35:32] == 4'd0);
        single_head: assert (!head_valid || dut.u_ar.data[35:32] == 4'd0);
      end
    end
  end

endmodule
