// Equalizer top-level testbench
`timescale 1ns/1ps

module nleq_tb;

  localparam int DEPTH = 65536;
  localparam int LATENCY = 12;
  localparam int MISMATCH_LIMIT = 5;
  localparam int WATCHDOG_CYCLES = 100;
  localparam int PROGRESS_CYCLES = 2048;
  localparam int LOAD_BEATS = 4;
  localparam int QUIET_CYCLES = 32;
  localparam int BURST_GAP = 16;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic s_axis_tvalid = 1'b0;
  logic [39:0] s_axis_tdata = '0;
  logic [3:0] s_axis_tuser = '0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire m_axis_tvalid;
  wire [47:0] m_axis_tdata;
  wire [3:0] m_axis_tuser;
  wire [7:0] scan_out;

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

  // Vectors
  logic [47:0] stimulus [0:DEPTH-1];
  logic [55:0] expected [0:DEPTH-1];

  string test_name = "";
  real period_ns = 0.888;
  int case_length = 0;
  int watchdog_cycles = 0;
  int first_compared = -1;

  // Run state
  bit concluded = 1'b0;
  int cycles_run = 0;
  int compared_cycles = 0;
  int mismatches = 0;
  int data_in_beats = 0;
  int config_in_words = 0;
  int data_out_beats = 0;
  int readback_out_words = 0;

  // Window length as reported by the status readback (0 while unknown)
  int window_seen = 0;

  // Phase tracking
  int phase_number = 0;
  int phase_start = 0;
  int phase_data = 0;
  int phase_config = 0;
  bit phase_active = 1'b0;
  int quiet_count = 0;
  int last_data_cycle = -1;
  int load_spacing = 0;
  int candidate_spacing = 0;
  int candidate_count = 0;
  int reset_start = 0;

  // Output bursts for the throughput figure. The sustained part is the longest run of data
  // output beats with no gap over BURST_GAP cycles, so a configuration word's bubble counts
  // against it but an idle stretch or a reset ends it.
  int burst_first = -1;
  int burst_last = -1;
  int burst_beats = 0;
  int best_first = -1;
  int best_last = -1;
  int best_beats = 0;

  // Make the clock
  initial begin : clock_source
    real half_period_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    if (period_ns >= 0.01) begin
      half_period_ns = period_ns / 2.0;
      forever begin
        #(half_period_ns);
        clk = ~clk;
      end
    end
  end

  // Print the end of the run
  task automatic conclude(input bit passed, input string reason);
    real figure;
    if (concluded) begin
      return;
    end
    concluded = 1'b1;
    close_burst();
    if (reason != "") begin
      $display("%s", reason);
    end
    $display("SUMMARY test=%s cycles=%0d compared=%0d data_in=%0d config_in=%0d data_out=%0d readback_out=%0d mismatches=%0d",
             test_name, cycles_run, compared_cycles, data_in_beats, config_in_words,
             data_out_beats, readback_out_words, mismatches);
    if (test_name == "workload" && passed) begin
      if (best_beats == 0) begin
        $display("ERROR: the workload gave no data output beat, so there is no throughput figure");
        passed = 1'b0;
      end
      else begin
        figure = 2.0 * best_beats / (best_last - best_first + 1);
        $display("sustained part: %0d data output beats from cycle %0d to cycle %0d",
                 best_beats, best_first, best_last);
        $display("FIGURE symbols_per_cycle %0.4f", figure);
      end
    end
    if (passed && mismatches == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Close the current output burst
  function automatic void close_burst();
    if (burst_beats > best_beats) begin
      best_first = burst_first;
      best_last = burst_last;
      best_beats = burst_beats;
    end
    burst_first = -1;
    burst_last = -1;
    burst_beats = 0;
  endfunction

  // Count a mismatch and stop at the limit
  task automatic report_mismatch(input int cycle, input string rule, input string detail);
    if (concluded) begin
      return;
    end
    mismatches++;
    $display("MISMATCH cycle %0d (%0.3f ns) %s: %s", cycle, $realtime, rule, detail);
    if (mismatches >= MISMATCH_LIMIT) begin
      conclude(1'b0, $sformatf("stopping after %0d mismatches", mismatches));
    end
  endtask

  // Print a progress line while the run is open
  function automatic void note(input string text);
    if (!concluded) begin
      $display("%s", text);
    end
  endfunction

  // Format an output word with its lanes
  function automatic string show_word(input logic valid, input logic [3:0] user, input logic [47:0] data);
    return $sformatf("tvalid=%b tuser=%b tdata=%h (lane0 %0d,%0d lane1 %0d,%0d)",
                     valid, user, data,
                     $signed(data[11:0]), $signed(data[23:12]),
                     $signed(data[35:24]), $signed(data[47:36]));
  endfunction

  // Apply one stimulus line
  task automatic drive(input int line);
    logic [47:0] word;
    word = stimulus[line];
    rst_n = word[45];
    s_axis_tvalid = word[44];
    s_axis_tuser = word[43:40];
    s_axis_tdata = word[39:0];
  endtask

  // Announce a steady change of the data beat spacing
  function automatic void track_load(input int cycle);
    int spacing;
    spacing = last_data_cycle < 0 ? 0 : cycle - last_data_cycle;
    last_data_cycle = cycle;
    if (spacing == 0 || spacing == load_spacing) begin
      candidate_count = 0;
      return;
    end
    if (spacing != candidate_spacing) begin
      candidate_spacing = spacing;
      candidate_count = 0;
    end
    candidate_count++;
    if (candidate_count == LOAD_BEATS) begin
      load_spacing = spacing;
      candidate_count = 0;
      if (spacing == 1) begin
        note($sformatf("cycle %0d: input at full load", cycle));
      end
      else begin
        note($sformatf("cycle %0d: input at one data beat in %0d cycles", cycle, spacing));
      end
    end
  endfunction

  // Track reset and traffic phases of the input
  task automatic track_phase(input int cycle);
    logic [47:0] word;
    logic accepted;
    word = stimulus[cycle];
    accepted = word[45] && word[44];

    if (!word[45] && (cycle == 0 || stimulus[cycle-1][45])) begin
      if (phase_active) begin
        note($sformatf("phase %0d cut by reset: cycles %0d to %0d, %0d data beats, %0d configuration words",
                 phase_number, phase_start, cycle - 1, phase_data, phase_config));
        phase_active = 1'b0;
      end
      note($sformatf("cycle %0d: reset asserted", cycle));
      reset_start = cycle;
      last_data_cycle = -1;
      load_spacing = 0;
      candidate_count = 0;
    end
    if (word[45] && cycle > 0 && !stimulus[cycle-1][45]) begin
      note($sformatf("cycle %0d: reset released after %0d cycles", cycle, cycle - reset_start));
    end

    if (accepted) begin
      if (word[40]) begin
        config_in_words++;
        phase_config++;
      end
      else begin
        data_in_beats++;
        phase_data++;
        track_load(cycle);
      end
      if (!phase_active) begin
        phase_number++;
        phase_active = 1'b1;
        phase_start = cycle;
        note($sformatf("cycle %0d: traffic phase %0d starts", cycle, phase_number));
      end
      quiet_count = 0;
    end
    else if (phase_active) begin
      quiet_count++;
      if (quiet_count == QUIET_CYCLES) begin
        note($sformatf("phase %0d ends: cycles %0d to %0d, %0d data beats, %0d configuration words, %0d mismatches so far",
                 phase_number, phase_start, cycle - QUIET_CYCLES, phase_data, phase_config, mismatches));
        phase_active = 1'b0;
        phase_data = 0;
        phase_config = 0;
      end
    end
    if (!phase_active) begin
      phase_data = 0;
      phase_config = 0;
    end
  endtask

  // Check the output against the reset and stream rules
  task automatic check_rules(input int cycle);
    int source;
    bit survives;
    logic [47:0] word;
    bit want_valid;
    bit maybe_valid;
    bit readback;
    logic [3:0] want_user;
    logic [3:0] kind;
    int index;

    // Check the output cleared after a reset edge and the edge after it
    if (!stimulus[cycle][45] || (cycle > 0 && !stimulus[cycle-1][45])) begin
      if (m_axis_tvalid !== 1'b0 || m_axis_tuser !== 4'h0) begin
        report_mismatch(cycle, "reset rule",
                        $sformatf("rst_n was sampled low at this edge or the one before, so tvalid and tuser must be 0, got tvalid=%b tuser=%b",
                                  m_axis_tvalid, m_axis_tuser));
      end
    end

    // Predict presence and tuser of the word sampled LATENCY edges ago. A readback of
    // index 3 to 5 leaves a word only with a window of 2, which is taken from the first
    // status readback or from such a word itself.
    source = cycle - LATENCY;
    survives = source >= 0;
    for (int t = source; survives && t <= cycle; t++) begin
      if (!stimulus[t][45]) begin
        survives = 1'b0;
      end
    end
    want_valid = 1'b0;
    maybe_valid = 1'b0;
    readback = 1'b0;
    want_user = 4'h0;
    kind = 4'h0;
    index = 0;
    word = '0;
    if (survives && stimulus[source][44]) begin
      word = stimulus[source];
      if (!word[40]) begin
        want_valid = 1'b1;
        want_user = {word[43:41], 1'b0};
      end
      else begin
        kind = word[39:36];
        index = int'(word[2:0]);
        want_user = 4'b0001;
        if (kind == 4'd4) begin
          want_valid = 1'b1;
          readback = 1'b1;
        end
        else if (kind == 4'd3) begin
          readback = 1'b1;
          if (index < 3) begin
            want_valid = 1'b1;
          end
          else if (index < 6 && window_seen == 0) begin
            maybe_valid = 1'b1;
          end
          else if (index < 3 * window_seen) begin
            want_valid = 1'b1;
          end
        end
      end
    end

    if (!want_valid && !maybe_valid) begin
      if (m_axis_tvalid !== 1'b0) begin
        report_mismatch(cycle, "stream rule",
                        $sformatf("no word can leave now (word sampled at cycle %0d gives none), got %s",
                                  source, show_word(m_axis_tvalid, m_axis_tuser, m_axis_tdata)));
      end
      return;
    end
    if (want_valid && m_axis_tvalid !== 1'b1) begin
      report_mismatch(cycle, "stream rule",
                      $sformatf("the word sampled at cycle %0d (tuser=%b tdata=%h) must leave now, got tvalid=%b",
                                source, word[43:40], word[39:0], m_axis_tvalid));
      return;
    end
    if (m_axis_tvalid !== 1'b1) begin
      return;
    end

    // Check the output's tuser and readback fields
    if (m_axis_tuser !== want_user) begin
      report_mismatch(cycle, "stream rule",
                      $sformatf("tuser of the word sampled at cycle %0d expected %b got %b",
                                source, want_user, m_axis_tuser));
      return;
    end
    if (readback && m_axis_tdata[39:36] !== kind) begin
      report_mismatch(cycle, "stream rule",
                      $sformatf("readback kind expected %0d got %0d", kind, m_axis_tdata[39:36]));
      return;
    end
    if (kind == 4'd3 && (m_axis_tdata[35] !== 1'b0 || m_axis_tdata[34:32] !== index[2:0])) begin
      report_mismatch(cycle, "stream rule",
                      $sformatf("coefficient readback of index %0d has tdata %h", index, m_axis_tdata));
      return;
    end
    if (kind == 4'd4) begin
      if (m_axis_tdata[47:40] !== 8'h00 || m_axis_tdata[35:17] !== '0
          || (m_axis_tdata[16:15] !== 2'd1 && m_axis_tdata[16:15] !== 2'd2)) begin
        report_mismatch(cycle, "stream rule",
                        $sformatf("status readback has tdata %h", m_axis_tdata));
        return;
      end
      if (window_seen == 0) begin
        window_seen = int'(m_axis_tdata[16:15]);
        note($sformatf("cycle %0d: status readback gives a window of %0d taps", cycle, window_seen));
      end
      else if (int'(m_axis_tdata[16:15]) != window_seen) begin
        report_mismatch(cycle, "stream rule",
                        $sformatf("status readback gives window %0d after %0d", m_axis_tdata[16:15], window_seen));
      end
    end
    if (maybe_valid && window_seen == 0) begin
      window_seen = 2;
      note($sformatf("cycle %0d: coefficient readback of index %0d gives a window of 2 taps", cycle, index));
    end
  endtask

  // Compare the output with the expected line
  task automatic check_expected(input int cycle);
    logic [55:0] want;
    want = expected[cycle];
    if (!want[53]) begin
      return;
    end
    compared_cycles++;
    if (m_axis_tvalid !== want[52] || m_axis_tuser !== want[51:48]
        || (want[52] && m_axis_tdata !== want[47:0])) begin
      report_mismatch(cycle, "expected",
                      $sformatf("expected %s, got %s",
                                show_word(want[52], want[51:48], want[52] ? want[47:0] : 48'h0),
                                show_word(m_axis_tvalid, m_axis_tuser, m_axis_tdata)));
    end
  endtask

  // Count output words and bursts
  task automatic count_output(input int cycle);
    if (!stimulus[cycle][45]) begin
      close_burst();
    end
    if (m_axis_tvalid !== 1'b1) begin
      return;
    end
    if (m_axis_tuser[0] === 1'b1) begin
      readback_out_words++;
      return;
    end
    data_out_beats++;
    if (burst_beats > 0 && cycle - burst_last > BURST_GAP) begin
      close_burst();
    end
    if (burst_beats == 0) begin
      burst_first = cycle;
    end
    burst_last = cycle;
    burst_beats++;
  endtask

  // Stop a run that does not end
  initial begin : watchdog
    real wall_ns;
    wait (watchdog_cycles > 0);
    wall_ns = (watchdog_cycles + 2 * WATCHDOG_CYCLES) * period_ns + 10.0;
    fork
      begin
        repeat (watchdog_cycles + WATCHDOG_CYCLES) @(posedge clk);
        conclude(1'b0, $sformatf("WATCHDOG: the case of %0d cycles did not end within %0d cycles",
                                 watchdog_cycles, watchdog_cycles + WATCHDOG_CYCLES));
      end
      begin
        #(wall_ns);
        conclude(1'b0, $sformatf("WATCHDOG: the case did not end within %0.1f ns of simulated time", wall_ns));
      end
    join_any
  end

  // Load the case and check its files
  task automatic load_case(output string error);
    string stimulus_path;
    string expected_path;
    int file;
    bit gap_found;

    error = "";
    if (!$value$plusargs("test=%s", test_name)) begin
      error = "ERROR: no +test=NAME plusarg";
      return;
    end
    if (period_ns < 0.01) begin
      error = $sformatf("ERROR: +period_ns=%f is not a usable clock period", period_ns);
      return;
    end
    $display("test %s, clock period %0.3f ns", test_name, period_ns);

    // Zero the arrays before loading
    for (int i = 0; i < DEPTH; i++) begin
      stimulus[i] = '0;
      expected[i] = '0;
    end
    stimulus_path = {"tests/cases/", test_name, ".stim"};
    expected_path = {"tests/cases/", test_name, ".expect"};
    file = $fopen(stimulus_path, "r");
    if (file == 0) begin
      error = $sformatf("ERROR: cannot open %s", stimulus_path);
      return;
    end
    $fclose(file);
    file = $fopen(expected_path, "r");
    if (file == 0) begin
      error = $sformatf("ERROR: cannot open %s", expected_path);
      return;
    end
    $fclose(file);
    $readmemh(stimulus_path, stimulus);
    $readmemh(expected_path, expected);

    // Find the case length
    case_length = 0;
    while (case_length < DEPTH && stimulus[case_length][46] === 1'b1) begin
      case_length++;
    end
    if (case_length == 0) begin
      error = $sformatf("ERROR: %s has no line with bit 46 set", stimulus_path);
      return;
    end
    if (case_length < 2 || stimulus[0][45] !== 1'b0 || stimulus[1][45] !== 1'b0) begin
      error = "ERROR: the case must start with rst_n low in cycles 0 and 1";
      return;
    end

    // Check that the expected file covers the case without a gap
    gap_found = 1'b0;
    for (int i = 0; i < case_length; i++) begin
      if (expected[i][53] === 1'b1 && first_compared < 0) begin
        first_compared = i;
      end
      if (expected[i][53] !== 1'b1 && first_compared >= 0) begin
        gap_found = 1'b1;
      end
    end
    if (first_compared < 0 || gap_found) begin
      error = $sformatf("ERROR: %s must set bit 53 from its first compared cycle to cycle %0d",
                        expected_path, case_length - 1);
      return;
    end
    $display("case %s: %0d cycles, compared from cycle %0d", test_name, case_length, first_compared);
  endtask

  // Run the case
  initial begin : run_case
    string error;

    load_case(error);
    if (error != "") begin
      case_length = 0;
      conclude(1'b0, error);
    end
    else begin
      watchdog_cycles = case_length;

      // Drive line 0 before edge 0, then line c after edge c-1
      drive(0);
      for (int cycle = 0; cycle < case_length && !concluded; cycle++) begin
        @(posedge clk);
        @(negedge clk);
        cycles_run = cycle + 1;
        track_phase(cycle);
        check_rules(cycle);
        check_expected(cycle);
        count_output(cycle);
        if (cycle + 1 < case_length) begin
          drive(cycle + 1);
        end
        else begin
          s_axis_tvalid = 1'b0;
        end
        if ((cycle + 1) % PROGRESS_CYCLES == 0 && !concluded) begin
          $display("cycle %0d of %0d: %0d compared, %0d data beats and %0d readbacks out, %0d mismatches",
                   cycle + 1, case_length, compared_cycles, data_out_beats, readback_out_words, mismatches);
        end
      end

      // Close the last phase
      if (phase_active && !concluded) begin
        $display("phase %0d ends with the case: cycles %0d to %0d, %0d data beats, %0d configuration words",
                 phase_number, phase_start, case_length - 1, phase_data, phase_config);
      end
      conclude(1'b1, "");
    end
  end

endmodule
