// Shifts a pseudo-random pattern through every scan chain of a netlist and checks it bit by bit.
`timescale 1ns/1ps

module scan_shift_tb;

  parameter CHAINS = 2;
  parameter EXTRA = 200;                 // pattern bits beyond the longest chain
  parameter MAX_BITS = 8192;

  reg               clk;
  reg               scan_en;
  reg  [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  // Every functional input is left open, so that any dependence of the
  // shift path on functional state shows up as X.
  `DUT dut (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // EXPECTED LENGTHS AND INVERTERS
  integer length [0:CHAINS-1];
  integer inverters [0:CHAINS-1];
  integer file;
  integer count;
  integer chain;
  reg [8*256-1:0] path;

  initial begin
    if (!$value$plusargs("lengths=%s", path)) begin
      $display("SCAN FAIL no +lengths file");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SCAN FAIL cannot open %0s", path);
      $finish;
    end
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      count = $fscanf(file, "%d %d\n", length[chain], inverters[chain]);
      if (count != 2) begin
        $display("SCAN FAIL no length and inverter count for chain %0d", chain);
        $finish;
      end
    end
    $fclose(file);
  end

  // PATTERN
  // One 32-bit Galois LFSR per chain, each from its own seed.
  reg pattern [0:CHAINS*MAX_BITS-1];
  reg [31:0] lfsr;
  integer bit_index;

  initial begin
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      lfsr = 32'h1357_9bdf ^ (chain * 32'h0101_0101 + 1);
      for (bit_index = 0; bit_index < MAX_BITS; bit_index = bit_index + 1) begin
        pattern[chain*MAX_BITS + bit_index] = lfsr[0];
        lfsr = lfsr[0] ? (lfsr >> 1) ^ 32'h8020_0003 : lfsr >> 1;
      end
    end
  end

  // SHIFT
  // Every flop passes QN to the next SI, so a chain returns the pattern
  // inverted when its length and the inverters at its ends add up to an odd
  // number. The first bits out are the flops' unknown start
  // state, so the chain's length is one more than the count of leading X
  // bits.
  integer cycle;
  integer cycles;
  integer leading_x [0:CHAINS-1];
  integer mismatches [0:CHAINS-1];
  integer unknown [0:CHAINS-1];
  integer failures;
  reg     expected;
  reg     seen_known [0:CHAINS-1];

  always #5 clk = ~clk;

  initial begin
    clk = 1'b0;
    scan_en = 1'b1;
    scan_in = {CHAINS{1'b0}};
    #1;
    cycles = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (length[chain] + EXTRA > cycles)
        cycles = length[chain] + EXTRA;
      leading_x[chain] = 0;
      mismatches[chain] = 0;
      unknown[chain] = 0;
      seen_known[chain] = 1'b0;
    end
    if (cycles > MAX_BITS) begin
      $display("SCAN FAIL %0d cycles exceed the pattern store", cycles);
      $finish;
    end

    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1)
        scan_in[chain] = pattern[chain*MAX_BITS + cycle];
      @(posedge clk);
      #4;
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (!seen_known[chain] && scan_out[chain] === 1'bx)
          leading_x[chain] = leading_x[chain] + 1;
        else
          seen_known[chain] = 1'b1;
        if (cycle + 1 >= length[chain]) begin
          expected = pattern[chain*MAX_BITS + cycle + 1 - length[chain]] ^ ((length[chain] + inverters[chain]) % 2);
          if (scan_out[chain] === 1'bx || scan_out[chain] === 1'bz)
            unknown[chain] = unknown[chain] + 1;
          else if (scan_out[chain] !== expected)
            mismatches[chain] = mismatches[chain] + 1;
        end
      end
    end

    // VERDICT
    failures = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (leading_x[chain] + 1 != length[chain] || mismatches[chain] != 0 || unknown[chain] != 0)
        failures = failures + 1;
      $display("SCAN chain %0d expected %0d measured %0d bits %0d mismatches %0d unknown %0d %0s",
        chain, length[chain], leading_x[chain] + 1, cycles + 1 - length[chain], mismatches[chain],
        unknown[chain],
        (leading_x[chain] + 1 == length[chain] && mismatches[chain] == 0 && unknown[chain] == 0) ? "ok" : "FAIL");
    end
    if (failures == 0)
      $display("SCAN PASS %0d chains, %0d cycles", CHAINS, cycles);
    else
      $display("SCAN FAIL %0d of %0d chains", failures, CHAINS);
    $finish;
  end

endmodule
