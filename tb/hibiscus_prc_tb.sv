// hibiscus_prc testbench

`timescale 1ns / 1ps

module hibiscus_prc_tb;

  localparam int STIM_DEPTH = 16384;
  localparam int EXPECT_DEPTH = 4096;
  localparam int ACCEPT_DEPTH = 4096;
  localparam int TLM_DEPTH = 4096;
  localparam int CYCLE_DEPTH = 16384;
  localparam int META_DEPTH = 16;
  localparam int LATENCY = 88;
  localparam int MAX_ERRORS = 8;
  localparam logic [31:0] FORMAT_TAG = 32'h4842_3031;

  // ports
  logic         clk;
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

  // case files
  logic [287:0] stim_mem [STIM_DEPTH];
  logic [227:0] expect_mem [EXPECT_DEPTH];
  logic [35:0]  accept_mem [ACCEPT_DEPTH];
  logic [67:0]  tlm_mem [TLM_DEPTH];
  logic [31:0]  meta_mem [META_DEPTH];

  int unsigned stim_count;
  int unsigned run_cycles;
  int unsigned expect_count;
  int unsigned accept_count;
  int unsigned tlm_count;
  int unsigned output_from;
  int unsigned tlm_from;
  int unsigned options;
  int unsigned window_first;
  int unsigned window_last;

  // run state
  string       test_name;
  string       abort_reason;
  bit          aborted;
  bit          watchdog_fired;
  string       case_dir;
  real         period_ns;
  int unsigned cycle;
  int unsigned errors;
  int unsigned results;
  int unsigned stim_index;
  int unsigned expect_index;
  int unsigned tlm_index;
  bit          result_due [CYCLE_DEPTH];

  // telemetry words inserted by this copy
  int unsigned rx_count;
  int unsigned event7;

  // north history for the two-cycle check
  logic [23:0] tmg_delay [2];
  logic [33:0] tlm_delay [2];

  // figures
  int unsigned beat_queue [ACCEPT_DEPTH];
  int unsigned beat_head;
  int unsigned beat_tail;
  int unsigned latency_max;
  int unsigned interval_max;
  int unsigned last_result;
  bit          have_result;
  real         window_start_ns;
  real         window_end_ns;

  function automatic logic [31:0] idle_noise(int unsigned at);
    return (at * 32'h9E37_79B1) ^ 32'h6A09_E667;
  endfunction

  // Record a failure and print the verdict once at the end, because a process
  // that calls $finish in the simulator runs on until it waits.
  function automatic void fail(string reason);
    if (!aborted)
      abort_reason = reason;
    aborted = 1'b1;
  endfunction

  function automatic void error(string text);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("error: cycle %0d: %s", cycle, text);
  endfunction

  function automatic string feed_diff(logic [191:0] seen, logic [191:0] wanted);
    string text = "";
    for (int f = 0; f < 8; f++)
      if (seen[24*f +: 24] !== wanted[24*f +: 24])
        text = {text, $sformatf(" feed %0d I %h Q %h (want %h %h)", f,
                seen[24*f +: 12], seen[24*f + 12 +: 12],
                wanted[24*f +: 12], wanted[24*f + 12 +: 12])};
    return text;
  endfunction

  function automatic bit file_exists(string name);
    int fd = $fopen({case_dir, name}, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  // pins for one cycle
  task automatic drive(int unsigned at);
    logic [31:0] noise = idle_noise(at);
    in_valid = 1'b0;
    in_sof = (options[0]) ? noise[3] : 1'b0;
    in_cfg = (options[0]) ? noise[17] : 1'b0;
    in_data = (options[0]) ? {6{noise}} : '0;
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

  // outputs for one cycle
  task automatic check_outputs(int unsigned at);
    bit          want_valid = 1'b0;
    bit          want_sof = 1'b0;
    logic [191:0] want_data = '0;

    if (expect_index < expect_count && expect_mem[expect_index][227:196] == at) begin
      want_valid = 1'b1;
      want_sof = expect_mem[expect_index][192];
      want_data = expect_mem[expect_index][191:0];
      expect_index++;
    end
    if (at < output_from)
      return;

    // against the model
    if (out_valid !== want_valid)
      error($sformatf("out_valid %b, expected %b", out_valid, want_valid));
    else if (out_sof !== want_sof)
      error($sformatf("out_sof %b, expected %b", out_sof, want_sof));
    if (out_data !== want_data)
      error($sformatf("out_data differs:%s", feed_diff(out_data, want_data)));

    // symmetric range, whatever the case expects
    if (out_valid === 1'b1)
      for (int s = 0; s < 16; s++)
        if (out_data[12*s +: 12] === 12'h800) begin
          error($sformatf("out_data carries 0x800 in feed %0d %s", s / 2, (s % 2) ? "Q" : "I"));
          break;
        end

    // exactly LAT after an accepted beat
    if (out_valid === 1'b1 && !result_due[at])
      error("result with no accepted beat 88 cycles before");
    if (out_valid !== 1'b1 && result_due[at])
      error($sformatf("no result for the beat accepted in cycle %0d", at - LATENCY));

    // latency and interval figures
    if (out_valid === 1'b1) begin
      results++;
      if (beat_head < beat_tail) begin
        if (at - beat_queue[beat_head] > latency_max)
          latency_max = at - beat_queue[beat_head];
        if (beat_queue[beat_head] >= window_first && beat_queue[beat_head] <= window_last) begin
          if (have_result && at - last_result > interval_max)
            interval_max = at - last_result;
          last_result = at;
          have_result = 1'b1;
        end
        beat_head++;
      end
    end
  endtask

  // south buses against north two cycles earlier, with this copy's words in their cycles
  task automatic check_chain(int unsigned at);
    logic [23:0] tmg_then = tmg_delay[1];
    logic [33:0] tlm_then = tlm_delay[1];
    logic [33:0] tlm_want = tlm_then;
    bit          insert = 1'b0;

    if (tlm_index < tlm_count && tlm_mem[tlm_index][67:36] <= at) begin
      if (tlm_mem[tlm_index][67:36] < at)
        fail($sformatf("tlm.hex entry %0d is out of order", tlm_index));
      insert = 1'b1;
      tlm_want = tlm_mem[tlm_index][33:0];
      tlm_index++;
    end

    if (at >= 2) begin
      if (south_tmg !== tmg_then)
        error($sformatf("south_tmg %h, north_tmg two cycles earlier %h", south_tmg, tmg_then));
      if (at >= tlm_from && south_tlm !== tlm_want) begin
        if (insert)
          error($sformatf("south_tlm %h, expected this copy's word %h", south_tlm, tlm_want));
        else if (tlm_then[33] === 1'b1)
          error($sformatf("south_tlm %h altered a valid word %h", south_tlm, tlm_then));
        else
          error($sformatf("south_tlm %h in an empty slot %h where no word of this copy is due",
                          south_tlm, tlm_then));
      end else if (insert) begin
        rx_count++;
        if (tlm_want[29:25] == 5'b111_10)
          event7 += int'(tlm_want[13:6]);
      end
    end
    tmg_delay[1] = tmg_delay[0];
    tlm_delay[1] = tlm_delay[0];
    tmg_delay[0] = north_tmg;
    tlm_delay[0] = north_tlm;
  endtask

  // clock from +period_ns
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.68;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // watchdog
  initial begin
    watchdog_fired = 1'b0;
    wait (run_cycles > 0);
    #((run_cycles + 200) * period_ns * 2.0);
    watchdog_fired = 1'b1;
    $display("BENCH FAIL watchdog: cycle %0d of %0d", cycle, run_cycles);
    $finish;
  end

  // Read every case file. Entries past the end are filled with ones first,
  // so that a file shorter than meta.hex says leaves ones in its last entry
  // (no real entry is all ones, the cycle fields are never 0xFFFFFFFF).
  task automatic load_case();
    string names [5] = '{"meta.hex", "stim.hex", "expect.hex", "accept.hex", "tlm.hex"};

    foreach (names[i])
      if (!file_exists(names[i])) begin
        fail({"missing case file ", case_dir, names[i]});
        return;
      end

    // counts and options
    foreach (meta_mem[i])
      meta_mem[i] = '1;
    $readmemh({case_dir, "meta.hex"}, meta_mem);
    if (meta_mem[0] !== FORMAT_TAG) begin
      fail("meta.hex has the wrong format tag");
      return;
    end
    stim_count = meta_mem[1];
    run_cycles = meta_mem[2];
    expect_count = meta_mem[3];
    accept_count = meta_mem[4];
    tlm_count = meta_mem[5];
    output_from = meta_mem[6];
    tlm_from = meta_mem[7];
    options = meta_mem[8];
    window_first = meta_mem[9];
    window_last = meta_mem[10];
    if (meta_mem[10] === '1 || meta_mem[11] !== '1) begin
      fail("meta.hex does not hold exactly 11 entries");
      return;
    end
    if (stim_count == 0 || stim_count >= STIM_DEPTH || expect_count >= EXPECT_DEPTH
        || accept_count >= ACCEPT_DEPTH || tlm_count >= TLM_DEPTH || run_cycles >= CYCLE_DEPTH) begin
      fail("case larger than the bench holds");
      return;
    end

    // stimulus and expected results
    foreach (stim_mem[i])
      stim_mem[i] = '1;
    foreach (expect_mem[i])
      expect_mem[i] = '1;
    foreach (accept_mem[i])
      accept_mem[i] = '1;
    foreach (tlm_mem[i])
      tlm_mem[i] = '1;
    $readmemh({case_dir, "stim.hex"}, stim_mem);
    if (expect_count > 0)
      $readmemh({case_dir, "expect.hex"}, expect_mem);
    if (accept_count > 0)
      $readmemh({case_dir, "accept.hex"}, accept_mem);
    if (tlm_count > 0)
      $readmemh({case_dir, "tlm.hex"}, tlm_mem);
    if (stim_mem[stim_count - 1] === '1 || stim_mem[stim_count] !== '1)
      fail("stim.hex length differs from meta.hex");
    else if ((expect_count > 0 && expect_mem[expect_count - 1] === '1) || expect_mem[expect_count] !== '1)
      fail("expect.hex length differs from meta.hex");
    else if ((accept_count > 0 && accept_mem[accept_count - 1] === '1) || accept_mem[accept_count] !== '1)
      fail("accept.hex length differs from meta.hex");
    else if ((tlm_count > 0 && tlm_mem[tlm_count - 1] === '1) || tlm_mem[tlm_count] !== '1)
      fail("tlm.hex length differs from meta.hex");
  endtask

  task automatic run_case();
    // results due LAT after each accepted beat
    for (int unsigned k = 0; k < accept_count; k++) begin
      int unsigned at = accept_mem[k][35:4];
      if (accept_mem[k][0]) begin
        if (at + LATENCY >= run_cycles) begin
          fail($sformatf("beat in cycle %0d is due after the run ends", at));
          return;
        end
        result_due[at + LATENCY] = 1'b1;
        beat_queue[beat_tail] = at;
        beat_tail++;
      end
    end

    $display("hibiscus_prc_tb: test %s, %0d cycles, clock %.3f ns, %0d results and %0d telemetry words expected",
             test_name, run_cycles, period_ns, beat_tail, tlm_count);

    // drive after the rising edge, check in mid-cycle
    for (cycle = 0; cycle < run_cycles; cycle++) begin
      @(posedge clk);
      #(period_ns * 0.2);
      drive(cycle);
      #(period_ns * 0.3);
      check_outputs(cycle);
      check_chain(cycle);
      if (options[1] && cycle == window_first)
        window_start_ns = $realtime;
      if (options[1] && cycle == window_last + LATENCY)
        window_end_ns = $realtime;
      if (cycle % 1000 == 999)
        $display("cycle %0d: %0d results, %0d telemetry words, %0d errors", cycle + 1, results,
                 rx_count, errors);
      if (errors >= MAX_ERRORS || aborted)
        return;
    end

    if (expect_index != expect_count)
      error($sformatf("%0d expected results lie past the run", expect_count - expect_index));
    if (tlm_index != tlm_count)
      error($sformatf("%0d expected telemetry words lie past the run", tlm_count - tlm_index));
    $display("telemetry: %0d words inserted in their cycles, event 7 count %0d", rx_count, event7);

    // figures
    $display("FIGURE cycles %0d", cycle);
    if (options[1]) begin
      $display("FIGURE vector_interval_cycles %0d", interval_max);
      $display("FIGURE latency_cycles %0d", latency_max);
      $display("FIGURE workload_start_ns %.3f", window_start_ns);
      $display("FIGURE workload_end_ns %.3f", window_end_ns);
    end
  endtask

  initial begin
    rst_n = 1'b0;
    in_valid = 1'b0;
    in_cfg = 1'b0;
    in_sof = 1'b0;
    in_data = '0;
    scan_en = 1'b0;
    scan_in = '0;
    north_tmg = '0;
    north_tlm = '0;
    aborted = 1'b0;
    abort_reason = "";
    run_cycles = 0;
    cycle = 0;
    errors = 0;
    results = 0;
    stim_index = 0;
    expect_index = 0;
    tlm_index = 0;
    rx_count = 0;
    event7 = 0;
    beat_head = 0;
    beat_tail = 0;
    latency_max = 0;
    interval_max = 0;
    last_result = 0;
    have_result = 1'b0;
    window_start_ns = 0.0;
    window_end_ns = 0.0;
    tmg_delay = '{default: '0};
    tlm_delay = '{default: '0};
    foreach (result_due[c])
      result_due[c] = 1'b0;

    if (!$value$plusargs("test=%s", test_name))
      fail("no +test=NAME");
    else begin
      case_dir = {"tests/cases/", test_name, "/"};
      load_case();
    end
    if (!aborted)
      run_case();

    // verdict
    if (!watchdog_fired) begin
      if (aborted)
        $display("BENCH FAIL test %s: %s", test_name, abort_reason);
      else if (errors > 0)
        $display("BENCH FAIL test %s: %0d errors, the first in the lines above", test_name, errors);
      else begin
        $display("test %s: %0d results and %0d telemetry words checked", test_name, results, rx_count);
        $display("BENCH PASS");
      end
    end
    $finish;
  end

endmodule
