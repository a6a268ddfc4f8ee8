// Scan shift testbench
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int EXTRA_CYCLES = 256;
  localparam real PERIOD_NS = 10.0;
  localparam int MISMATCH_LIMIT = 20;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic s_axis_tvalid = 1'b0;
  logic [39:0] s_axis_tdata = '0;
  logic [3:0] s_axis_tuser = '0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire m_axis_tvalid;
  wire [47:0] m_axis_tdata;
  wire [3:0] m_axis_tuser;
  wire [CHAINS-1:0] scan_out;

  nleq dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tuser(m_axis_tuser),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Chain table
  int length [CHAINS];
  int invert [CHAINS];
  int out_index [CHAINS];
  logic sent [CHAINS][$];
  logic [31:0] pattern [CHAINS];

  int longest = 0;
  int checked [CHAINS];
  int mismatches [CHAINS];
  int total_mismatches = 0;
  bit failed = 1'b0;

  // Make the shift clock
  always #(PERIOD_NS / 2.0) clk = ~clk;

  // Read the chain table
  function automatic bit read_table();
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d_length=%%d", chain), length[chain])
          || !$value$plusargs($sformatf("chain%0d_invert=%%d", chain), invert[chain])
          || !$value$plusargs($sformatf("chain%0d_out=%%d", chain), out_index[chain])) begin
        $display("ERROR: no table entry for chain %0d", chain);
        return 1'b0;
      end
      if (length[chain] < 1 || out_index[chain] < 0 || out_index[chain] >= CHAINS) begin
        $display("ERROR: chain %0d has length %0d and output %0d", chain, length[chain], out_index[chain]);
        return 1'b0;
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
      pattern[chain] = 32'h1 + 32'h9E37_79B9 * (chain + 1);
      checked[chain] = 0;
      mismatches[chain] = 0;
      $display("chain %0d: %0d flip-flops to scan_out[%0d], %s", chain, length[chain],
               out_index[chain], invert[chain] ? "inverting" : "not inverting");
    end
    return 1'b1;
  endfunction

  // Step a chain's pseudo-random pattern
  function automatic logic next_bit(input int chain);
    logic feedback;
    feedback = pattern[chain][31] ^ pattern[chain][21] ^ pattern[chain][1] ^ pattern[chain][0];
    pattern[chain] = {pattern[chain][30:0], feedback};
    return feedback;
  endfunction

  // Shift and compare
  initial begin : shift
    int cycles;
    logic expected;
    logic seen;

    if (!read_table()) begin
      $display("SCAN SHIFT FAIL");
      $error("chain table incomplete");
      $finish;
    end
    cycles = longest + EXTRA_CYCLES;
    $display("shifting %0d cycles with scan_en high at %0.1f ns", cycles, PERIOD_NS);

    @(negedge clk);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = next_bit(chain);
        sent[chain].push_back(scan_in[chain]);
      end
      @(posedge clk);
      #(PERIOD_NS / 4.0);

      // The bit sent before edge k leaves after edge k + length - 1
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] - 1) begin
          expected = sent[chain][cycle - length[chain] + 1] ^ logic'(invert[chain]);
          seen = scan_out[out_index[chain]];
          checked[chain]++;
          if (seen !== expected) begin
            mismatches[chain]++;
            total_mismatches++;
            if (total_mismatches <= MISMATCH_LIMIT) begin
              $display("MISMATCH chain %0d cycle %0d: scan_out[%0d] is %b, expected %b",
                       chain, cycle, out_index[chain], seen, expected);
            end
          end
        end
      end
      if ((cycle + 1) % 128 == 0) begin
        $display("cycle %0d of %0d: %0d mismatches", cycle + 1, cycles, total_mismatches);
      end
      @(negedge clk);
    end

    // Judge each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (checked[chain] < EXTRA_CYCLES || mismatches[chain] != 0) begin
        failed = 1'b1;
      end
      $display("chain %0d: %0d bits compared after %0d shifts, %0d mismatches", chain,
               checked[chain], length[chain], mismatches[chain]);
    end
    if (failed) begin
      $display("SCAN SHIFT FAIL");
      $error("%0d mismatches", total_mismatches);
    end
    else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
