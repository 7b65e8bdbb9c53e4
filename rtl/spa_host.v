// Register port with the control, status and descriptor registers of the array.
module spa_host (
  input              clk,
  input              rst_n,

  input              ctl_req,
  input              ctl_we,
  input      [15:0]  ctl_addr,
  input      [31:0]  ctl_wdata,
  output reg         ctl_ack,
  output reg [31:0]  ctl_rdata,
  output reg         ctl_irq,

  output             kstart,
  output             lstart,
  output             sstart,
  input              kernel_done,
  input              load_done,
  input              store_done,
  input              index_busy,     // an indexed load or store is running
  input              kmacro,
  input      [31:0]  perf_uops,
  input              axi_read_error,
  input              axi_write_error,
  output reg         kbusy,
  output reg         lbusy,
  output reg         sbusy,

  output reg [8:0]   kernel_start,
  output reg [8:0]   kernel_end,
  output reg [8:0]   loop0_start,
  output reg [8:0]   loop0_end,
  output reg [15:0]  loop0_count,
  output reg [8:0]   loop1_start,
  output reg [8:0]   loop1_end,
  output reg [15:0]  loop1_count,
  output reg [59:0]  stream_base,    // ten bits per stream
  output reg [71:0]  stream_length,  // twelve bits per stream

  output reg [31:0]  load_addr,
  output reg [31:0]  load_stride,
  output reg [11:0]  load_length,
  output reg [1:0]   load_mode,
  output reg [9:0]   load_srf,
  output reg [31:0]  store_addr,
  output reg [31:0]  store_stride,
  output reg [11:0]  store_length,
  output reg [1:0]   store_mode,
  output reg [9:0]   store_srf,
  output reg [9:0]   index_srf,

  output [1:0]       ucode_we,       // one per macro
  output [7:0]       ucode_row,
  output [127:0]     ucode_wdata
);

  localparam [1:0] IDLE = 2'd0;
  localparam [1:0] EXEC = 2'd1;
  localparam [1:0] ACK  = 2'd2;
  localparam [1:0] GAP  = 2'd3;

  localparam [6:0] A_ID           = 7'h00;
  localparam [6:0] A_CONTROL      = 7'h01;
  localparam [6:0] A_STATUS       = 7'h02;
  localparam [6:0] A_ERROR        = 7'h03;
  localparam [6:0] A_IRQ_STATUS   = 7'h04;
  localparam [6:0] A_IRQ_ENABLE   = 7'h05;
  localparam [6:0] A_UCODE_ADDR   = 7'h10;
  localparam [6:0] A_UCODE_DATA0  = 7'h11;
  localparam [6:0] A_UCODE_DATA1  = 7'h12;
  localparam [6:0] A_UCODE_DATA2  = 7'h13;
  localparam [6:0] A_UCODE_DATA3  = 7'h14;
  localparam [6:0] A_KERNEL_START = 7'h20;
  localparam [6:0] A_KERNEL_END   = 7'h21;
  localparam [6:0] A_LOOP0_START  = 7'h22;
  localparam [6:0] A_LOOP0_END    = 7'h23;
  localparam [6:0] A_LOOP0_COUNT  = 7'h24;
  localparam [6:0] A_LOOP1_START  = 7'h25;
  localparam [6:0] A_LOOP1_END    = 7'h26;
  localparam [6:0] A_LOOP1_COUNT  = 7'h27;
  localparam [6:0] A_LOAD_ADDR    = 7'h40;
  localparam [6:0] A_LOAD_STRIDE  = 7'h41;
  localparam [6:0] A_LOAD_LENGTH  = 7'h42;
  localparam [6:0] A_LOAD_MODE    = 7'h43;
  localparam [6:0] A_LOAD_SRF     = 7'h44;
  localparam [6:0] A_STORE_ADDR   = 7'h48;
  localparam [6:0] A_STORE_STRIDE = 7'h49;
  localparam [6:0] A_STORE_LENGTH = 7'h4a;
  localparam [6:0] A_STORE_MODE   = 7'h4b;
  localparam [6:0] A_STORE_SRF    = 7'h4c;
  localparam [6:0] A_INDEX_SRF    = 7'h50;
  localparam [6:0] A_PERF_CYCLES  = 7'h60;
  localparam [6:0] A_PERF_UOPS    = 7'h61;

  localparam [31:0] ID_VALUE = 32'h5350_4101;

  reg        req_q;
  reg        we_q;
  reg [15:0] addr_q;
  reg [31:0] wdata_q;
  reg [1:0]  state;
  reg        local_q;        // address within the register map's page

  reg        read_error_q;
  reg        write_error_q;
  reg [3:0]  error;
  reg [3:0]  irq_status;
  reg [3:0]  irq_enable;
  reg [8:0]  ucode_addr;
  reg [95:0] ucode_stage;

  integer k;
  integer n;

  // PORT INPUT REGISTERS
  always @(posedge clk) begin
    if (!rst_n)
      req_q <= 1'b0;
    else
      req_q <= ctl_req;
  end

  always @(posedge clk) begin
    we_q <= ctl_we;
    addr_q <= ctl_addr;
    wdata_q <= ctl_wdata;
  end

  // REQUEST SEQUENCE
  // The requester holds its request through the acknowledge, so the input
  // registers still show it in the cycle after the acknowledge. GAP skips
  // that cycle to avoid serving the same request twice.
  always @(posedge clk) begin
    if (!rst_n)
      state <= IDLE;
    else begin
      case (state)
        IDLE:
          if (req_q)
            state <= EXEC;
        EXEC:
          state <= ACK;
        ACK:
          state <= GAP;
        default:
          state <= IDLE;
      endcase
    end
  end

  // UPPER ADDRESS DECODE
  always @(posedge clk) begin
    local_q <= (addr_q[15:7] == 9'd0);
  end

  wire exec = (state == EXEC);
  wire write = exec & we_q & local_q;
  wire [6:0] index = addr_q[6:0];

  // stream k at 0x30 + 2k (base) and 0x31 + 2k (length)
  wire stream_hit = (index[6:4] == 3'd3) & (index[3:2] != 2'd3);
  wire [2:0] stream_slot = index[3:1];

  // STARTS AND REFUSALS
  wire control_write = write & (index == A_CONTROL);
  wire kstart_req = control_write & wdata_q[0];
  wire lstart_req = control_write & wdata_q[1];
  wire sstart_req = control_write & wdata_q[2];

  assign kstart = kstart_req & ~kbusy;
  assign lstart = lstart_req & ~lbusy & ~((load_mode == 2'd2) & index_busy);
  assign sstart = sstart_req & ~sbusy & ~((store_mode == 2'd2) & (index_busy | (lstart & (load_mode == 2'd2))));

  wire start_refused = (kstart_req & ~kstart) | (lstart_req & ~lstart) | (sstart_req & ~sstart);

  // MICROCODE WRITE
  wire data3_write = write & (index == A_UCODE_DATA3);
  wire ucode_refused = data3_write & kbusy & (ucode_addr[8] == kmacro);
  wire ucode_commit = data3_write & ~ucode_refused;

  assign ucode_we = {ucode_commit & ucode_addr[8], ucode_commit & ~ucode_addr[8]};
  assign ucode_row = ucode_addr[7:0];
  assign ucode_wdata = {wdata_q, ucode_stage};

  // BUSY FLAGS
  always @(posedge clk) begin
    if (!rst_n) begin
      kbusy <= 1'b0;
      lbusy <= 1'b0;
      sbusy <= 1'b0;
    end else begin
      if (kstart)
        kbusy <= 1'b1;
      else if (kernel_done)
        kbusy <= 1'b0;
      if (lstart)
        lbusy <= 1'b1;
      else if (load_done)
        lbusy <= 1'b0;
      if (sstart)
        sbusy <= 1'b1;
      else if (store_done)
        sbusy <= 1'b0;
    end
  end

  // ERRORS AND INTERRUPT
  always @(posedge clk) begin
    if (!rst_n) begin
      read_error_q <= 1'b0;
      write_error_q <= 1'b0;
    end else begin
      read_error_q <= axi_read_error;
      write_error_q <= axi_write_error;
    end
  end

  wire [3:0] error_clear = (write & (index == A_ERROR)) ? wdata_q[3:0] : 4'd0;
  wire [3:0] error_set = {start_refused, write_error_q, read_error_q, ucode_refused};
  wire [3:0] error_next = (error & ~error_clear) | error_set;
  wire       error_rise = |(error_set & ~error);

  wire [3:0] irq_clear = (write & (index == A_IRQ_STATUS)) ? wdata_q[3:0] : 4'd0;
  wire [3:0] irq_set = {error_rise, store_done, load_done, kernel_done};
  wire [3:0] irq_status_next = (irq_status & ~irq_clear) | irq_set;
  wire [3:0] irq_enable_next = (write & (index == A_IRQ_ENABLE)) ? wdata_q[3:0] : irq_enable;

  always @(posedge clk) begin
    if (!rst_n) begin
      error <= 4'd0;
      irq_status <= 4'd0;
      irq_enable <= 4'd0;
      ctl_irq <= 1'b0;
    end else begin
      error <= error_next;
      irq_status <= irq_status_next;
      irq_enable <= irq_enable_next;
      ctl_irq <= |(irq_status_next & irq_enable_next);
    end
  end

  // REGISTER WRITES
  always @(posedge clk) begin
    if (!rst_n) begin
      ucode_addr <= 9'd0;
      ucode_stage <= 96'd0;
      kernel_start <= 9'd0;
      kernel_end <= 9'd0;
      loop0_start <= 9'd0;
      loop0_end <= 9'd0;
      loop0_count <= 16'd0;
      loop1_start <= 9'd0;
      loop1_end <= 9'd0;
      loop1_count <= 16'd0;
      stream_base <= 60'd0;
      stream_length <= 72'd0;
      load_addr <= 32'd0;
      load_stride <= 32'd0;
      load_length <= 12'd0;
      load_mode <= 2'd0;
      load_srf <= 10'd0;
      store_addr <= 32'd0;
      store_stride <= 32'd0;
      store_length <= 12'd0;
      store_mode <= 2'd0;
      store_srf <= 10'd0;
      index_srf <= 10'd0;
    end else begin
      if (ucode_commit)
        ucode_addr <= ucode_addr + 9'd1;

      if (write) begin
        case (index)
          A_UCODE_ADDR:   ucode_addr <= wdata_q[8:0];
          A_UCODE_DATA0:  ucode_stage[31:0] <= wdata_q;
          A_UCODE_DATA1:  ucode_stage[63:32] <= wdata_q;
          A_UCODE_DATA2:  ucode_stage[95:64] <= wdata_q;
          A_KERNEL_START: kernel_start <= wdata_q[8:0];
          A_KERNEL_END:   kernel_end <= wdata_q[8:0];
          A_LOOP0_START:  loop0_start <= wdata_q[8:0];
          A_LOOP0_END:    loop0_end <= wdata_q[8:0];
          A_LOOP0_COUNT:  loop0_count <= wdata_q[15:0];
          A_LOOP1_START:  loop1_start <= wdata_q[8:0];
          A_LOOP1_END:    loop1_end <= wdata_q[8:0];
          A_LOOP1_COUNT:  loop1_count <= wdata_q[15:0];
          A_LOAD_ADDR:    load_addr <= wdata_q;
          A_LOAD_STRIDE:  load_stride <= wdata_q;
          A_LOAD_LENGTH:  load_length <= wdata_q[11:0];
          A_LOAD_MODE:    load_mode <= wdata_q[1:0];
          A_LOAD_SRF:     load_srf <= wdata_q[9:0];
          A_STORE_ADDR:   store_addr <= wdata_q;
          A_STORE_STRIDE: store_stride <= wdata_q;
          A_STORE_LENGTH: store_length <= wdata_q[11:0];
          A_STORE_MODE:   store_mode <= wdata_q[1:0];
          A_STORE_SRF:    store_srf <= wdata_q[9:0];
          A_INDEX_SRF:    index_srf <= wdata_q[9:0];
          default: ;
        endcase

        for (k = 0; k < 6; k = k + 1) begin
          if (stream_hit & (stream_slot == k[2:0]) & ~index[0])
            stream_base[10 * k +: 10] <= wdata_q[9:0];
          if (stream_hit & (stream_slot == k[2:0]) & index[0])
            stream_length[12 * k +: 12] <= wdata_q[11:0];
        end
      end
    end
  end

  // READ MUX
  reg [31:0] read_data;

  always @(*) begin
    read_data = 32'd0;
    case (index)
      A_ID:           read_data = ID_VALUE;
      A_STATUS:       read_data = {23'd0, kbusy & kmacro, 5'd0, sbusy, lbusy, kbusy};
      A_ERROR:        read_data = {28'd0, error};
      A_IRQ_STATUS:   read_data = {28'd0, irq_status};
      A_IRQ_ENABLE:   read_data = {28'd0, irq_enable};
      A_UCODE_ADDR:   read_data = {23'd0, ucode_addr};
      A_KERNEL_START: read_data = {23'd0, kernel_start};
      A_KERNEL_END:   read_data = {23'd0, kernel_end};
      A_LOOP0_START:  read_data = {23'd0, loop0_start};
      A_LOOP0_END:    read_data = {23'd0, loop0_end};
      A_LOOP0_COUNT:  read_data = {16'd0, loop0_count};
      A_LOOP1_START:  read_data = {23'd0, loop1_start};
      A_LOOP1_END:    read_data = {23'd0, loop1_end};
      A_LOOP1_COUNT:  read_data = {16'd0, loop1_count};
      A_LOAD_ADDR:    read_data = load_addr;
      A_LOAD_STRIDE:  read_data = load_stride;
      A_LOAD_LENGTH:  read_data = {20'd0, load_length};
      A_LOAD_MODE:    read_data = {30'd0, load_mode};
      A_LOAD_SRF:     read_data = {22'd0, load_srf};
      A_STORE_ADDR:   read_data = store_addr;
      A_STORE_STRIDE: read_data = store_stride;
      A_STORE_LENGTH: read_data = {20'd0, store_length};
      A_STORE_MODE:   read_data = {30'd0, store_mode};
      A_STORE_SRF:    read_data = {22'd0, store_srf};
      A_INDEX_SRF:    read_data = {22'd0, index_srf};
      A_PERF_CYCLES:  read_data = perf_uops;
      A_PERF_UOPS:    read_data = perf_uops;
      default:        read_data = 32'd0;
    endcase

    for (n = 0; n < 6; n = n + 1) begin
      if (stream_hit & (stream_slot == n[2:0]) & ~index[0])
        read_data = {22'd0, stream_base[10 * n +: 10]};
      if (stream_hit & (stream_slot == n[2:0]) & index[0])
        read_data = {20'd0, stream_length[12 * n +: 12]};
    end
  end

  // PORT OUTPUT REGISTERS
  always @(posedge clk) begin
    if (!rst_n) begin
      ctl_ack <= 1'b0;
      ctl_rdata <= 32'd0;
    end else begin
      ctl_ack <= exec;
      ctl_rdata <= (exec & ~we_q & local_q) ? read_data : 32'd0;
    end
  end

endmodule
