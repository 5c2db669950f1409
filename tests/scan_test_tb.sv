// Scan test from the test protocol

`timescale 1ns / 1fs

module scan_test_tb;

  localparam int CHAINS = 8;
  localparam int FUNCTIONAL = 253;
  localparam int SETUP = 0;
  localparam int LOAD_UNLOAD = 1;
  localparam int CAPTURE = 2;
  localparam int SHOWN = 8;

  logic                  clk;
  logic                  rst_n;
  logic                  scan_en;
  logic [CHAINS-1:0]     scan_in;
  logic [FUNCTIONAL-1:0] functional;
  logic [7:0]            scan_out;
  logic                  out_valid;
  logic                  out_sof;
  logic [191:0]          out_data;
  logic [23:0]           south_tmg;
  logic [33:0]           south_tlm;

  // Functional inputs in the order of the plan
  hibiscus_prc dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (functional[0]),
    .in_cfg    (functional[1]),
    .in_sof    (functional[2]),
    .in_data   (functional[194:3]),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .out_valid (out_valid),
    .out_sof   (out_sof),
    .out_data  (out_data),
    .scan_out  (scan_out),
    .north_tmg (functional[218:195]),
    .north_tlm (functional[252:219]),
    .south_tmg (south_tmg),
    .south_tlm (south_tlm)
  );

  scan_test_probe probe ();

  // Plan
  int     plan;
  int     flops;
  int     unlisted;
  int     code_bits;
  int     code_multiplier;
  int     code_offset;
  int     code_mixer;
  int     longest;
  int     loads;
  string  chain_name [CHAINS];
  int     in_port [CHAINS];
  int     out_port [CHAINS];
  int     length [CHAINS];
  bit     scan_inversion [CHAINS];
  int     flop_of [CHAINS][$];
  bit     inversion_of [CHAINS][$];
  string  cell_name [CHAINS][$];
  bit     listed [];

  int     vector_first [3][$];
  int     vector_events [3][$];
  longint vector_period [3][$];
  bit     vector_shift [3][$];
  string  vector_table [3][$];
  longint event_time [$];
  string  event_control [$];
  string  event_scan_in [$];
  string  event_functional [$];
  string  event_strobe [$];

  // Run state and counts
  logic   predicted [];
  bit     loading;
  bit     unloading;
  bit     pending;
  int     edge_number;
  int     max_errors;
  bit [31:0] random_state;
  int     shift_cycles;
  int     shown [3];
  int     errors;
  int     load_checked [CHAINS];
  int     load_errors [CHAINS];
  int     capture_checked [CHAINS];
  int     capture_unknown [CHAINS];
  int     capture_errors [CHAINS];
  int     unload_checked [CHAINS];
  int     unload_unknown [CHAINS];
  int     unload_errors [CHAINS];
  int     edge_enabled [$];
  int     edge_held [$];
  int     edge_unknown [$];

  function automatic string read_word();
    string word;
    if ($fscanf(plan, "%s", word) != 1)
      $fatal(1, "scan_test: FAIL, the plan ends early");
    return word;
  endfunction

  function automatic longint read_number();
    longint value;
    if ($fscanf(plan, "%d", value) != 1)
      $fatal(1, "scan_test: FAIL, a number is missing from the plan");
    return value;
  endfunction

  task automatic expect_word(string word);
    string found;
    found = read_word();
    if (found != word)
      $fatal(1, "scan_test: FAIL, the plan has '%s' where '%s' belongs", found, word);
  endtask

  // Functional data from a fixed seed (xorshift), the same in every simulator
  function automatic logic random_bit();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state[7];
  endfunction

  function automatic logic [63:0] random_word(int width);
    logic [63:0] word;
    for (int bit_index = 0; bit_index < width; bit_index++)
      word[bit_index] = random_bit();
    return word;
  endfunction

  // Position code as the plan defines it, then its bit for the load
  function automatic bit load_bit(int chain, int position, int load);
    int mask;
    int code;
    mask = (1 << code_bits) - 1;
    code = (position * code_multiplier + in_port[chain] * code_offset) & mask;
    code ^= code >> 5;
    code = (code * code_mixer) & mask;
    code ^= code >> 3;
    if (load < code_bits)
      return code[load];
    return !code[0];
  endfunction

  task automatic report_error(int kind, string text);
    errors++;
    if (shown[kind] < SHOWN)
      $display("scan_test: ERROR %s", text);
    shown[kind]++;
  endtask

  // End a short run at the first check with errors
  task automatic stop_early();
    if (max_errors > 0 && errors >= max_errors) begin
      $display("scan_test: stopping after %0d errors", errors);
      summary();
      $finish;
    end
  endtask

  task automatic read_plan(string path);
    int chains;
    plan = $fopen(path, "r");
    if (plan == 0)
      $fatal(1, "scan_test: FAIL, no plan %s", path);

    expect_word("flops");
    flops = read_number();
    if (flops != $bits(probe.state))
      $fatal(1, "scan_test: FAIL, the plan has %0d flops and the probe %0d", flops, $bits(probe.state));
    expect_word("unlisted");
    unlisted = read_number();
    expect_word("code");
    code_bits = read_number();
    code_multiplier = read_number();
    code_offset = read_number();
    code_mixer = read_number();
    expect_word("chains");
    chains = read_number();
    longest = read_number();
    if (chains != CHAINS)
      $fatal(1, "scan_test: FAIL, the plan has %0d chains", chains);
    loads = code_bits + 1;

    listed = new[flops];
    predicted = new[flops];
    for (int chain = 0; chain < CHAINS; chain++) begin
      expect_word("chain");
      chain_name[chain] = read_word();
      in_port[chain] = read_number();
      out_port[chain] = read_number();
      length[chain] = read_number();
      scan_inversion[chain] = read_number();
      for (int position = 0; position < length[chain]; position++) begin
        int flop;
        expect_word("cell");
        flop = read_number();
        if (flop < 0 || flop >= flops || listed[flop])
          $fatal(1, "scan_test: FAIL, flop %0d of the plan is out of range or listed twice", flop);
        listed[flop] = 1;
        flop_of[chain].push_back(flop);
        inversion_of[chain].push_back(read_number());
        cell_name[chain].push_back(read_word());
      end
    end

    for (int procedure = SETUP; procedure <= CAPTURE; procedure++) begin
      int vectors;
      expect_word("procedure");
      void'(read_word());
      vectors = read_number();
      for (int vector = 0; vector < vectors; vector++) begin
        int count;
        expect_word("vector");
        vector_period[procedure].push_back(read_number());
        vector_shift[procedure].push_back(read_number());
        count = read_number();
        vector_table[procedure].push_back(read_word());
        vector_first[procedure].push_back(event_time.size());
        vector_events[procedure].push_back(count);
        for (int number = 0; number < count; number++) begin
          string control;
          expect_word("at");
          event_time.push_back(read_number());
          control = read_word();
          control = {control, read_word()};
          control = {control, read_word()};
          event_control.push_back(control);
          event_scan_in.push_back(read_word());
          event_functional.push_back(read_word());
          event_strobe.push_back(read_word());
          if (event_scan_in[$].len() != CHAINS || event_functional[$].len() != FUNCTIONAL || event_strobe[$].len() != CHAINS)
            $fatal(1, "scan_test: FAIL, an event of the plan has the wrong width");
        end
      end
    end
    $fclose(plan);
  endtask

  // Next state of every flop: D when its clock is enabled, else its own
  task automatic predict();
    int enabled;
    int held;
    int unknown;
    enabled = 0;
    held = 0;
    unknown = 0;
    for (int flop = 0; flop < flops; flop++) begin
      if (probe.enable[flop] === 1'b1) begin
        predicted[flop] = probe.data[flop];
        enabled++;
      end else if (probe.enable[flop] === 1'b0) begin
        held++;
      end else begin
        predicted[flop] = 1'bx;
        unknown++;
      end
    end
    edge_enabled.push_back(enabled);
    edge_held.push_back(held);
    edge_unknown.push_back(unknown);
  endtask

  task automatic check_capture(int load);
    int checked;
    int unknown;
    int wrong;
    checked = 0;
    unknown = 0;
    wrong = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      for (int position = 0; position < length[chain]; position++) begin
        int flop;
        flop = flop_of[chain][position];
        if ($isunknown(predicted[flop])) begin
          capture_unknown[chain]++;
          unknown++;
        end else begin
          capture_checked[chain]++;
          checked++;
          if (probe.state[flop] !== predicted[flop]) begin
            capture_errors[chain]++;
            wrong++;
            report_error(1, $sformatf("capture of load %0d, edge %0d: %s cell %0d %s is %b, predicted %b",
                         load, edge_number, chain_name[chain], position, cell_name[chain][position],
                         probe.state[flop], predicted[flop]));
          end
        end
      end
    $display("scan_test: load %0d capture edge %0d: %0d enabled, %0d held, %0d unknown enables, %0d cells compared, %0d unknown, %0d wrong",
             load, edge_number, edge_enabled[$], edge_held[$], edge_unknown[$], checked, unknown, wrong);
  endtask

  task automatic check_load(int load);
    int wrong;
    wrong = 0;
    for (int flop = 0; flop < flops; flop++)
      predicted[flop] = probe.state[flop];
    for (int chain = 0; chain < CHAINS; chain++)
      for (int position = 0; position < length[chain]; position++) begin
        int flop;
        logic expected;
        flop = flop_of[chain][position];
        expected = load_bit(chain, position, load);
        predicted[flop] = expected;
        load_checked[chain]++;
        if (probe.state[flop] !== expected) begin
          load_errors[chain]++;
          wrong++;
          report_error(0, $sformatf("load %0d: %s cell %0d %s is %b, loaded %b",
                       load, chain_name[chain], position, cell_name[chain][position], probe.state[flop], expected));
        end
      end
    $display("scan_test: load %0d of %0d: %0d cells compared, %0d wrong", load, loads, flops - unlisted, wrong);
  endtask

  task automatic strobe(int chain, int cycle, int load);
    int position;
    int flop;
    logic expected;
    position = length[chain] - 1 - cycle;
    if (!unloading || position < 0)
      return;
    flop = flop_of[chain][position];
    expected = predicted[flop] ^ inversion_of[chain][position] ^ scan_inversion[chain];
    if ($isunknown(expected)) begin
      unload_unknown[chain]++;
      return;
    end
    unload_checked[chain]++;
    if (scan_out[out_port[chain]] !== expected) begin
      unload_errors[chain]++;
      report_error(2, $sformatf("unload of load %0d, shift %0d: %s cell %0d %s gives scan_out[%0d] %b, expected %b",
                   load - 1, cycle, chain_name[chain], position, cell_name[chain][position],
                   out_port[chain], scan_out[out_port[chain]], expected));
    end
  endtask

  function automatic logic drive(byte code, logic data);
    if (code == "p")
      return data;
    return code == "1";
  endfunction

  // Apply one event: strobes first, then the inputs, then the clock
  task automatic apply(int procedure, int number, int load, int cycle);
    string control;
    control = event_control[number];
    for (int chain = 0; chain < CHAINS; chain++)
      if (event_strobe[number][chain] == "p")
        strobe(chain, cycle, load);
    if (control[2] != "-")
      rst_n = control[2] == "1";
    if (control[1] != "-")
      scan_en = control[1] == "1";
    for (int chain = 0; chain < CHAINS; chain++) begin
      byte code;
      int position;
      logic data;
      code = event_scan_in[number][chain];
      if (code == "-")
        continue;
      position = longest - 1 - cycle;
      data = 1'b0;
      if (code == "p" && loading && position < length[chain])
        data = load_bit(chain, position, load) ^ inversion_of[chain][position];
      scan_in[in_port[chain]] = drive(code, data);
    end
    for (int bit_index = 0; bit_index < FUNCTIONAL; bit_index++)
      if (event_functional[number][bit_index] != "-")
        functional[bit_index] = drive(event_functional[number][bit_index], random_bit());
    if (control[0] != "-") begin
      if (control[0] == "1" && clk === 1'b0 && procedure == CAPTURE) begin
        edge_number++;
        predict();
        pending = 1;
      end
      clk = control[0] == "1";
    end
  endtask

  task automatic settle(int load);
    if (pending) begin
      pending = 0;
      check_capture(load);
    end
  endtask

  task automatic run_vector(int procedure, int vector, int load, int cycle);
    longint elapsed;
    int first;
    elapsed = 0;
    first = vector_first[procedure][vector];
    for (int number = first; number < first + vector_events[procedure][vector]; number++) begin
      if (event_time[number] > elapsed) begin
        #((event_time[number] - elapsed) * 1.0e-6);
        elapsed = event_time[number];
      end
      settle(load);
      apply(procedure, number, load, cycle);
    end
    #((vector_period[procedure][vector] - elapsed) * 1.0e-6);
    settle(load);
  endtask

  task automatic run_procedure(int procedure, int load);
    edge_number = 0;
    for (int vector = 0; vector < vector_period[procedure].size(); vector++)
      if (vector_shift[procedure][vector]) begin
        for (int cycle = 0; cycle < longest; cycle++)
          run_vector(procedure, vector, load, cycle);
        shift_cycles += longest;
      end else begin
        run_vector(procedure, vector, load, -1);
      end
  endtask

  task automatic summary();
    int total [6];
    int failed;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int chain_errors;
      chain_errors = load_errors[chain] + capture_errors[chain] + unload_errors[chain];
      $display("scan_test: %s, %0d cells: %0d checked after load, %0d predicted and checked after capture, %0d unloaded and compared, %0d unknown, %0d errors",
               chain_name[chain], length[chain], load_checked[chain], capture_checked[chain], unload_checked[chain],
               capture_unknown[chain] + unload_unknown[chain], chain_errors);
      total[0] += load_checked[chain];
      total[1] += capture_checked[chain];
      total[2] += unload_checked[chain];
      total[3] += capture_unknown[chain] + unload_unknown[chain];
      if (chain_errors > 0)
        failed++;
    end
    foreach (edge_enabled[number]) begin
      total[4] += edge_enabled[number];
      total[5] += edge_held[number];
    end
    $display("scan_test: %0d shift cycles, %0d capture edges, flops enabled %0d and held %0d over all edges",
             shift_cycles, edge_enabled.size(), total[4], total[5]);
    $display("scan_test: %0d cells checked after load, %0d captured bits predicted and checked, %0d unloaded bits compared, %0d unknown",
             total[0], total[1], total[2], total[3]);
    if (unlisted > 0)
      $display("scan_test: ERROR %0d scan flops of the netlist are not in the file", unlisted);
    if (errors > 0 || unlisted > 0 || total[1] == 0 || total[2] == 0)
      $error("scan_test: FAIL, %0d errors in %0d of %0d chains, %0d flops not in the file", errors, failed, CHAINS, unlisted);
    else
      $display("scan_test: PASS, %0d chains, %0d loads, every cell loaded, captured and unloaded as predicted", CHAINS, loads);
  endtask

  initial begin
    string path;
    int seed;

    if (!$value$plusargs("plan=%s", path))
      $fatal(1, "scan_test: FAIL, no +plan=FILE");
    if (!$value$plusargs("max_errors=%d", max_errors))
      max_errors = 0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = seed == 0 ? 1 : seed;
    read_plan(path);

    // Fill the memories, which no reset clears, so that reads during
    // capture give known data
    probe.fill_memories();
    $display("scan_test: %0d flops, %0d chains, longest %0d, %0d loads, functional inputs from seed %0d",
             flops, CHAINS, longest, loads, seed);
    for (int vector = 0; vector < vector_table[CAPTURE].size(); vector++)
      $display("scan_test: capture vector %0d in table %s, period %0d fs", vector,
               vector_table[CAPTURE][vector], vector_period[CAPTURE][vector]);

    // Test set-up, then each load with the unload of the one before
    run_procedure(SETUP, -1);
    for (int load = 0; load <= loads; load++) begin
      loading = load < loads;
      unloading = load > 0;
      run_procedure(LOAD_UNLOAD, load);
      if (unloading) begin
        $display("scan_test: unload of load %0d done, %0d errors so far", load - 1, errors);
        stop_early();
      end
      if (loading) begin
        check_load(load);
        stop_early();
        run_procedure(CAPTURE, load);
        if (edge_number == 0)
          report_error(1, $sformatf("capture of load %0d has no clock edge", load));
        stop_early();
      end
    end

    summary();
    $finish;
  end

endmodule
