// Reset bench

`timescale 1ns / 1ps

module reset_tb;

  localparam realtime PERIOD = 0.68;
  localparam int STIM_DEPTH = 8192;
  localparam int EXPECT_DEPTH = 2048;
  localparam int TLM_DEPTH = 2048;
  localparam int RESET_DEPTH = 16;
  localparam int META_DEPTH = 16;
  localparam int RECORD_WORDS = 24;
  localparam int MAX_ERRORS = 8;
  localparam logic [31:0] FORMAT_TAG = 32'h4852_3031;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         in_valid;
  logic         in_cfg;
  logic         in_sof;
  logic [191:0] in_data;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic         out_valid;
  logic         out_sof;
  logic [191:0] out_data;
  logic [7:0]   scan_out;
  logic [23:0]  north_tmg;
  logic [33:0]  north_tlm;
  logic [23:0]  south_tmg;
  logic [33:0]  south_tlm;

  hibiscus_prc dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_cfg    (in_cfg),
    .in_sof    (in_sof),
    .in_data   (in_data),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .out_valid (out_valid),
    .out_sof   (out_sof),
    .out_data  (out_data),
    .scan_out  (scan_out),
    .north_tmg (north_tmg),
    .north_tlm (north_tlm),
    .south_tmg (south_tmg),
    .south_tlm (south_tlm)
  );

  always #(PERIOD / 2.0) clk = ~clk;

  // case files
  logic [287:0] stim_mem [STIM_DEPTH];
  logic [227:0] expect_mem [EXPECT_DEPTH];
  logic [35:0]  tlm_mem [TLM_DEPTH];
  logic [99:0]  reset_mem [RESET_DEPTH];
  logic [31:0]  meta_mem [META_DEPTH];

  int unsigned stim_count;
  int unsigned run_cycles;
  int unsigned expect_count;
  int unsigned tlm_count;
  int unsigned reset_count;
  int unsigned output_from;
  int unsigned reset_length;

  string       run_name;
  string       case_dir;
  string       abort_reason = "";
  bit          aborted = 1'b0;
  int unsigned cycle = 0;
  int unsigned errors = 0;
  int unsigned stim_index = 0;
  int unsigned expect_index = 0;
  int unsigned results = 0;

  // telemetry stream position and the reset it waits for
  int unsigned tlm_position = 0;
  int unsigned tlm_inserted = 0;
  int unsigned next_reset = 1;
  int unsigned words_cut = 0;

  logic [23:0] tmg_delay [2];
  logic [33:0] tlm_delay [2];

  function automatic void fail(string reason);
    if (!aborted)
      abort_reason = reason;
    aborted = 1'b1;
  endfunction

  function automatic void error(string text);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("reset_tb: error in cycle %0d: %s", cycle, text);
  endfunction

  function automatic logic [31:0] idle_noise(int unsigned at);
    return (at * 32'h9E37_79B1) ^ 32'h6A09_E667;
  endfunction

  function automatic bit file_exists(string name);
    int fd = $fopen({case_dir, name}, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  function automatic int unsigned reset_start(int unsigned k);
    return reset_mem[k][99:68];
  endfunction

  function automatic int unsigned reset_end(int unsigned k);
    return reset_mem[k][67:36];
  endfunction

  function automatic int unsigned reset_queued(int unsigned k);
    return reset_mem[k][35:4];
  endfunction

  // Sample four words of every SRAM before the first edge
  task automatic check_start_state();
    logic [63:0] words [$];
    int unsigned unknown = 0;
    int unsigned same = 0;

    for (int a = 0; a < 128; a += 42) begin
      words.push_back(dut.u_inbuf.g_ram[0].u_ram.u_ram.mem[a]);
      words.push_back(dut.u_inbuf.g_ram[1].u_ram.u_ram.mem[a]);
      words.push_back(dut.u_inbuf.g_ram[2].u_ram.u_ram.mem[a]);
      words.push_back(dut.u_outbuf.g_ram[0].u_ram.u_ram.mem[a]);
      words.push_back(dut.u_outbuf.g_ram[1].u_ram.u_ram.mem[a]);
      words.push_back(dut.u_outbuf.g_ram[2].u_ram.u_ram.mem[a]);
      words.push_back(dut.u_coef.g_feed[0].u_ram.u_ram.mem[a]);
      words.push_back(dut.u_coef.g_feed[1].u_ram.u_ram.mem[a]);
      words.push_back(dut.u_coef.g_feed[2].u_ram.u_ram.mem[a]);
      words.push_back(dut.u_coef.g_feed[3].u_ram.u_ram.mem[a]);
      words.push_back(dut.u_coef.g_feed[4].u_ram.u_ram.mem[a]);
      words.push_back(dut.u_coef.g_feed[5].u_ram.u_ram.mem[a]);
      words.push_back(dut.u_coef.g_feed[6].u_ram.u_ram.mem[a]);
      words.push_back(dut.u_coef.g_feed[7].u_ram.u_ram.mem[a]);
      words.push_back(dut.u_stats.u_history.u_ram.mem[2 * a + 1]);
    end

    foreach (words[k]) begin
      if ($isunknown(words[k]))
        unknown++;
      else if (k > 0 && words[k] === words[k - 1])
        same++;
    end
    $display("reset_tb: start state, %0d SRAM words sampled, %0d unknown, %0d equal to the one before, out_valid %b",
             words.size(), unknown, same, out_valid);
    if (unknown > 0 || same > words.size() / 4)
      fail("the start state is not random (run with a random two-state start of hibiscus_prc)");
  endtask

  // Read every case file
  task automatic load_case();
    string names [5] = '{"meta.hex", "stim.hex", "expect.hex", "tlm.hex", "resets.hex"};

    foreach (names[i])
      if (!file_exists(names[i])) begin
        fail({"missing case file ", case_dir, names[i]});
        return;
      end

    foreach (meta_mem[i])
      meta_mem[i] = '1;
    $readmemh({case_dir, "meta.hex"}, meta_mem);
    if (meta_mem[0] !== FORMAT_TAG || meta_mem[7] === '1 || meta_mem[8] !== '1) begin
      fail("meta.hex has the wrong format tag or length");
      return;
    end
    stim_count = meta_mem[1];
    run_cycles = meta_mem[2];
    expect_count = meta_mem[3];
    tlm_count = meta_mem[4];
    reset_count = meta_mem[5];
    output_from = meta_mem[6];
    reset_length = meta_mem[7];
    if (stim_count == 0 || stim_count >= STIM_DEPTH || run_cycles >= STIM_DEPTH || expect_count >= EXPECT_DEPTH
        || tlm_count >= TLM_DEPTH || reset_count == 0 || reset_count >= RESET_DEPTH) begin
      fail("case larger than the bench holds");
      return;
    end

    foreach (stim_mem[i])
      stim_mem[i] = '1;
    foreach (expect_mem[i])
      expect_mem[i] = '1;
    foreach (tlm_mem[i])
      tlm_mem[i] = '1;
    foreach (reset_mem[i])
      reset_mem[i] = '1;
    $readmemh({case_dir, "stim.hex"}, stim_mem);
    $readmemh({case_dir, "resets.hex"}, reset_mem);
    if (expect_count > 0)
      $readmemh({case_dir, "expect.hex"}, expect_mem);
    if (tlm_count > 0)
      $readmemh({case_dir, "tlm.hex"}, tlm_mem);
    if (stim_mem[stim_count - 1] === '1 || stim_mem[stim_count] !== '1)
      fail("stim.hex length differs from meta.hex");
    else if ((expect_count > 0 && expect_mem[expect_count - 1] === '1) || expect_mem[expect_count] !== '1)
      fail("expect.hex length differs from meta.hex");
    else if ((tlm_count > 0 && tlm_mem[tlm_count - 1] === '1) || tlm_mem[tlm_count] !== '1)
      fail("tlm.hex length differs from meta.hex");
    else if (reset_mem[reset_count - 1] === '1 || reset_mem[reset_count] !== '1)
      fail("resets.hex length differs from meta.hex");
  endtask

  // Drive the pins of one cycle
  task automatic drive(int unsigned at);
    logic [31:0] noise = idle_noise(at);
    in_valid = 1'b0;
    in_sof = noise[3];
    in_cfg = noise[17];
    in_data = {6{noise}};
    scan_en = 1'b0;
    scan_in = noise[29:22];
    if (stim_index < stim_count && stim_mem[stim_index][287:256] == at) begin
      rst_n = stim_mem[stim_index][255];
      if (stim_mem[stim_index][254]) begin
        in_valid = 1'b1;
        in_sof = stim_mem[stim_index][253];
        in_cfg = stim_mem[stim_index][252];
        in_data = stim_mem[stim_index][251:60];
      end
      north_tmg = stim_mem[stim_index][59:36];
      north_tlm = stim_mem[stim_index][33:0];
      stim_index++;
      if (stim_index < stim_count && stim_mem[stim_index][287:256] <= at)
        fail($sformatf("stimulus line %0d out of order", stim_index));
    end
  endtask

  // Check the east outputs against the model
  task automatic check_outputs(int unsigned at);
    bit           want_valid = 1'b0;
    bit           want_sof = 1'b0;
    logic [191:0] want_data = '0;

    if (expect_index < expect_count && expect_mem[expect_index][227:196] == at) begin
      want_valid = 1'b1;
      want_sof = expect_mem[expect_index][192];
      want_data = expect_mem[expect_index][191:0];
      expect_index++;
    end
    if (at < output_from)
      return;

    if (out_valid !== want_valid)
      error($sformatf("out_valid %b, expected %b", out_valid, want_valid));
    else if (out_sof !== want_sof)
      error($sformatf("out_sof %b, expected %b", out_sof, want_sof));
    if (out_data !== want_data)
      error($sformatf("out_data %h, expected %h", out_data, want_data));
    if (out_valid === 1'b1 && want_valid)
      results++;
  endtask

  // Pass the telemetry stream over every reset that acted before this cycle.
  // Words queued before a reset may go out up to cycle r + 1 and are lost
  // after it without a count.
  task automatic pass_resets(int unsigned at);
    while (next_reset < reset_count && at >= reset_start(next_reset) + 2) begin
      int unsigned queued = reset_queued(next_reset);
      int unsigned lost = queued > tlm_position ? queued - tlm_position : 0;
      bit must_cut = reset_mem[next_reset][0];

      if (tlm_position > queued)
        error($sformatf("%0d telemetry words inserted before reset %0d that were queued after it",
                        tlm_position - queued, next_reset));
      $display("reset_tb: reset %0d, rst_n low in cycles %0d to %0d, %0d telemetry words sent, %0d cut",
               next_reset, reset_start(next_reset), reset_end(next_reset) - 1, tlm_position, lost);
      if (must_cut && (lost == 0 || lost >= RECORD_WORDS))
        error($sformatf("reset %0d should cut a record part sent, but %0d of its words were lost",
                        next_reset, lost));
      words_cut += lost;
      tlm_position = queued;
      next_reset++;
    end
  endtask

  // South buses against north two cycles earlier, and this copy's words
  task automatic check_chain(int unsigned at);
    logic [23:0] tmg_then = tmg_delay[1];
    logic [33:0] tlm_then = tlm_delay[1];

    if (at >= 2) begin
      if (south_tmg !== tmg_then)
        error($sformatf("south_tmg %h, north_tmg two cycles earlier %h", south_tmg, tmg_then));
      if (tlm_then[33] === 1'b1) begin
        if (south_tlm !== tlm_then)
          error($sformatf("south_tlm %h altered the valid word %h", south_tlm, tlm_then));
      end else if (south_tlm !== tlm_then) begin
        if (south_tlm[33] !== 1'b1)
          error($sformatf("south_tlm %h altered the empty slot %h", south_tlm, tlm_then));
        else if (at >= reset_start(0) + 2) begin
          for (int unsigned k = 0; k < reset_count; k++)
            if (at >= reset_start(k) + 2 && at <= reset_end(k) + 3)
              error($sformatf("telemetry word %h inserted while reset %0d holds the copy", south_tlm, k));
          pass_resets(at);
          tlm_inserted++;
          if (tlm_position >= tlm_count)
            error($sformatf("telemetry word %h inserted beyond the %0d expected", south_tlm, tlm_count));
          else if (south_tlm !== tlm_mem[tlm_position][33:0])
            error($sformatf("telemetry word %0d is %h, expected %h", tlm_position, south_tlm,
                            tlm_mem[tlm_position][33:0]));
          tlm_position++;
        end
      end
    end
    tmg_delay[1] = tmg_delay[0];
    tlm_delay[1] = tlm_delay[0];
    tmg_delay[0] = north_tmg;
    tlm_delay[0] = north_tlm;
  endtask

  initial begin
    rst_n = 1'b1;
    in_valid = 1'b0;
    in_cfg = 1'b0;
    in_sof = 1'b0;
    in_data = '0;
    scan_en = 1'b0;
    scan_in = '0;
    north_tmg = '0;
    north_tlm = '0;
    tmg_delay = '{default: '0};
    tlm_delay = '{default: '0};

    // Check the start state and read the case
    #(PERIOD / 10.0);
    check_start_state();
    if (!$value$plusargs("run=%s", run_name))
      fail("no +run=NAME");
    else if (!aborted) begin
      if (!$value$plusargs("cases=%s", case_dir))
        case_dir = "tests/cases";
      case_dir = {case_dir, "/reset_", run_name, "/"};
      load_case();
    end

    // Drive after each rising edge and check in mid-cycle
    if (!aborted) begin
      $display("reset_tb: run %s, %0d cycles, %0d resets of %0d cycles, %0d results and %0d telemetry words expected",
               run_name, run_cycles, reset_count, reset_length, expect_count, tlm_count);
      for (cycle = 0; cycle < run_cycles && !aborted && errors < MAX_ERRORS; cycle++) begin
        @(posedge clk);
        #(PERIOD * 0.2);
        drive(cycle);
        #(PERIOD * 0.3);
        check_outputs(cycle);
        check_chain(cycle);
        if (cycle % 500 == 499)
          $display("reset_tb: cycle %0d, %0d results, %0d telemetry words, %0d errors",
                   cycle + 1, results, tlm_inserted, errors);
      end
    end

    // Account for every expected word and result
    if (!aborted && errors < MAX_ERRORS) begin
      pass_resets(run_cycles + 6);
      if (expect_index != expect_count)
        error($sformatf("%0d expected results lie past the run", expect_count - expect_index));
      if (tlm_position != tlm_count)
        error($sformatf("%0d of %0d telemetry words never inserted", tlm_count - tlm_position, tlm_count));
    end

    if (aborted)
      $error("reset_tb: FAIL run %s: %s", run_name, abort_reason);
    else if (errors > 0)
      $error("reset_tb: FAIL run %s: %0d errors, the first in the lines above", run_name, errors);
    else
      $display("reset_tb: PASS run %s, %0d results, %0d telemetry words (%0d cut by resets) and the chain checked",
               run_name, results, tlm_inserted, words_cut);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(PERIOD * (STIM_DEPTH + 200));
    $error("reset_tb: FAIL run %s: watchdog in cycle %0d", run_name, cycle);
    $finish;
  end

endmodule
