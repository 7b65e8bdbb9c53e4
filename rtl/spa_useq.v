// Microcontroller that issues one microinstruction per cycle from two microcode macros.
module spa_useq (
  input              clk,
  input              rst_n,

  input              kstart,
  input      [8:0]   kernel_start,
  input      [8:0]   kernel_end,
  input      [7:0]   loop0_start,
  input      [8:0]   loop0_end,
  input      [15:0]  loop0_count,
  input      [7:0]   loop1_start,
  input      [8:0]   loop1_end,
  input      [15:0]  loop1_count,
  input              cfg_pending,    // kernel descriptors not yet sent
  input      [3:0]   stat_kready,
  input      [3:0]   stat_kbusy,
  output             kernel_done,
  output reg         kmacro,
  output     [31:0]  perf_uops,

  input      [1:0]   ucode_we,
  input      [7:0]   ucode_row,
  input      [127:0] ucode_wdata,

  output reg         uop_valid,
  output reg         uop_last,
  output reg [127:0] uop_data
);

  // Status guards. A cluster shows a descriptor or a microinstruction on its
  // status pins at most four cycles after its input register takes it, and
  // the spine adds one register. READY_GUARD counts from the cycle after the
  // last descriptor is picked, two registers before the cluster pins, and
  // DONE_GUARD from the cycle after the last microcode read.
  localparam [3:0] READY_GUARD = 4'd6;
  localparam [3:0] DONE_GUARD = 4'd9;

  localparam [2:0] IDLE  = 3'd0;
  localparam [2:0] CFG   = 3'd1;
  localparam [2:0] READY = 3'd2;
  localparam [2:0] RUN   = 3'd3;
  localparam [2:0] DRAIN = 3'd4;  // codes 5 to 7 act as DRAIN

  reg [2:0]  state;
  reg [3:0]  guard;
  reg [3:0]  kready_q;
  reg [3:0]  kbusy_q;

  reg [7:0]  pc;
  reg [8:0]  end_copy;
  reg [7:0]  loop0_start_copy;
  reg [8:0]  loop0_end_copy;
  reg [15:0] loop0_reload;
  reg [15:0] loop0_left;
  reg [7:0]  loop1_start_copy;
  reg [8:0]  loop1_end_copy;
  reg [15:0] loop1_reload;
  reg [15:0] loop1_left;
  reg        loop0_more;     // loop0_left is not zero
  reg        loop1_more;
  reg        loop0_reload_more;
  reg        loop1_reload_more;

  reg        read_valid;
  reg        read_last;
  reg        read_macro;

  wire [127:0] rdata_0;
  wire [127:0] rdata_1;

  // CLUSTER STATUS
  always @(posedge clk) begin
    if (!rst_n) begin
      kready_q <= 4'd0;
      kbusy_q <= 4'd0;
    end else begin
      kready_q <= stat_kready;
      kbusy_q <= stat_kbusy;
    end
  end

  // NEXT ADDRESS
  wire [8:0] address = {kmacro, pc};
  wire hit1 = (address == loop1_end_copy);
  wire hit0 = (address == loop0_end_copy);
  wire hit_end = (address == end_copy);
  wire take1 = hit1 & loop1_more;
  wire take0 = ~take1 & hit0 & loop0_more;
  wire last = ~take1 & ~take0 & hit_end;
  wire issue = (state == RUN);

  wire [7:0] pc_next = take1 ? loop1_start_copy : take0 ? loop0_start_copy : pc + 8'd1;

  // count 0 runs the body once, as count 1 does
  wire [15:0] reload0 = (loop0_count == 16'd0) ? 16'd0 : loop0_count - 16'd1;
  wire [15:0] reload1 = (loop1_count == 16'd0) ? 16'd0 : loop1_count - 16'd1;

  // KERNEL COPY AND LOOP COUNTERS
  always @(posedge clk) begin
    if (!rst_n) begin
      pc <= 8'd0;
      kmacro <= 1'b0;
      end_copy <= 9'd0;
      loop0_start_copy <= 8'd0;
      loop0_end_copy <= 9'd0;
      loop0_reload <= 16'd0;
      loop0_left <= 16'd0;
      loop1_start_copy <= 8'd0;
      loop1_end_copy <= 9'd0;
      loop1_reload <= 16'd0;
      loop1_left <= 16'd0;
      loop0_more <= 1'b0;
      loop1_more <= 1'b0;
      loop0_reload_more <= 1'b0;
      loop1_reload_more <= 1'b0;
    end else if (kstart) begin
      pc <= kernel_start[7:0];
      kmacro <= kernel_start[8];
      end_copy <= kernel_end;
      loop0_start_copy <= loop0_start;
      loop0_end_copy <= loop0_end;
      loop0_reload <= reload0;
      loop0_left <= reload0;
      loop1_start_copy <= loop1_start;
      loop1_end_copy <= loop1_end;
      loop1_reload <= reload1;
      loop1_left <= reload1;
      loop0_more <= (reload0 != 16'd0);
      loop1_more <= (reload1 != 16'd0);
      loop0_reload_more <= (reload0 != 16'd0);
      loop1_reload_more <= (reload1 != 16'd0);
    end else if (issue) begin
      pc <= pc_next;
      if (take1) begin
        loop1_left <= loop1_left - 16'd1;
        loop1_more <= (loop1_left != 16'd1);
      end else if (hit1) begin
        loop1_left <= loop1_reload;
        loop1_more <= loop1_reload_more;
      end
      if (take0) begin
        loop0_left <= loop0_left - 16'd1;
        loop0_more <= (loop0_left != 16'd1);
      end else if (hit0 & ~take1) begin
        loop0_left <= loop0_reload;
        loop0_more <= loop0_reload_more;
      end
    end
  end

  // KERNEL SEQUENCE
  always @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      guard <= 4'd0;
    end else begin
      case (state)
        IDLE:
          if (kstart)
            state <= CFG;
        CFG:
          if (!cfg_pending) begin
            state <= READY;
            guard <= READY_GUARD;
          end
        READY:
          if (guard != 4'd0)
            guard <= guard - 4'd1;
          else if (&kready_q)
            state <= RUN;
        RUN:
          if (last) begin
            state <= DRAIN;
            guard <= DONE_GUARD;
          end
        default:
          if (guard != 4'd0)
            guard <= guard - 4'd1;
          else if (kbusy_q == 4'd0)
            state <= IDLE;
      endcase
    end
  end

  assign kernel_done = (state == DRAIN) & (guard == 4'd0) & (kbusy_q == 4'd0);

  // PERFORMANCE COUNTER
  // The count is split in two halves, and low_full stands for a low half of
  // all ones, so no carry runs through 32 bits in one cycle.
  reg [15:0] perf_low;
  reg [15:0] perf_high;
  reg        low_full;

  always @(posedge clk) begin
    if (!rst_n || kstart) begin
      perf_low <= 16'd0;
      perf_high <= 16'd0;
      low_full <= 1'b0;
    end else if (issue) begin
      perf_low <= perf_low + 16'd1;
      low_full <= (perf_low == 16'hfffe);
      if (low_full)
        perf_high <= perf_high + 16'd1;
    end
  end

  assign perf_uops = {perf_high, perf_low};

  // MICROCODE MACROS
  wire read_0 = issue & ~kmacro;
  wire read_1 = issue & kmacro;

  spa_sram_256x128 u_ucode_0 (
    .clk   (clk),
    .ce    (read_0 | ucode_we[0]),
    .we    (ucode_we[0]),
    .addr  (ucode_we[0] ? ucode_row : pc),
    .wdata (ucode_wdata),
    .rdata (rdata_0)
  );

  spa_sram_256x128 u_ucode_1 (
    .clk   (clk),
    .ce    (read_1 | ucode_we[1]),
    .we    (ucode_we[1]),
    .addr  (ucode_we[1] ? ucode_row : pc),
    .wdata (ucode_wdata),
    .rdata (rdata_1)
  );

  // READ CYCLE FLAGS
  always @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_last <= 1'b0;
      read_macro <= 1'b0;
    end else begin
      read_valid <= issue;
      read_last <= issue & last;
      read_macro <= kmacro;
    end
  end

  // SRAM OUTPUT REGISTER
  // The macro output is unknown while its chip enable is low, so the word is
  // forced to zero, an all-NOP microinstruction, outside a read.
  always @(posedge clk) begin
    if (!rst_n) begin
      uop_valid <= 1'b0;
      uop_last <= 1'b0;
    end else begin
      uop_valid <= read_valid;
      uop_last <= read_last;
    end
  end

  always @(posedge clk) begin
    if (read_valid)
      uop_data <= read_macro ? rdata_1 : rdata_0;
    else
      uop_data <= 128'd0;
  end

endmodule
