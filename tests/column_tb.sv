// Telemetry chain of a column

`timescale 1ns / 1ps

module column_tb;

  localparam realtime PERIOD = 0.68;
  localparam int COPIES = 8;
  localparam int RECORD_WORDS = 24;
  localparam int HISTORY = 32;
  localparam int LATENCY = 88;
  localparam int SPACING = 24;
  localparam int FIRST_WORD = 18;
  localparam int LOSS_STEP = 3;
  localparam int BANK_FREE = 12;
  localparam int CONFIG_START = 5;
  localparam int COEF_WRITES = 64;
  localparam int FIRST_VECTOR = 72;
  localparam int CHECK_FROM = 2 * COPIES + 4;
  localparam int QUIET_CYCLES = 4;
  localparam int MAX_FRAMES = 1000;
  localparam int MAX_WORDS = (MAX_FRAMES + 1) * RECORD_WORDS;
  localparam int MAX_REPORTS = 5;
  localparam int MAX_ERRORS = 10;
  localparam int BURST_COPY = 5;
  localparam int FOREIGN_COPY = 2;
  localparam int BURST_TOGGLE = 10;
  localparam int BURST_SEED = 1;
  localparam int WEST_LINE = 256;
  // These offsets keep the bottom copy sending until K + 209 of each close, as when all copies close together
  localparam int CLOSE_OFFSETS [COPIES] = '{11, 57, 128, 0, 116, 38, 57, 8};
  localparam logic [7:0] REG_NEXT_SET = 8'h10;
  localparam logic [7:0] REG_TELEMETRY = 8'h16;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         in_valid;
  logic         in_cfg;
  logic         in_sof;
  logic [191:0] in_data;
  logic         telemetry_beat;
  logic [33:0]  burst_tlm;
  bit           bursts = 1'b0;
  int           offset [COPIES] = '{default: 0};
  int           latest = 0;

  // West pins of each copy, late by its offset
  logic [196:0] west_line [WEST_LINE];
  logic         west_rst_n [COPIES] = '{default: 1'b0};
  logic         west_valid [COPIES] = '{default: 1'b0};
  logic         west_cfg [COPIES] = '{default: 1'b0};
  logic         west_sof [COPIES] = '{default: 1'b0};
  logic         west_beat [COPIES] = '{default: 1'b0};
  logic [191:0] west_data [COPIES] = '{default: '0};

  logic [33:0]  link_tlm [COPIES + 1];
  logic [23:0]  link_tmg [COPIES + 1];
  logic [33:0]  north_tlm [COPIES];
  logic         copy_rst_n [COPIES];
  logic         copy_valid [COPIES];
  logic [191:0] copy_data [COPIES];
  logic         out_valid [COPIES];
  logic         out_sof [COPIES];
  logic [191:0] out_data [COPIES];
  logic [7:0]   scan_out [COPIES];

  assign link_tlm[0] = '0;
  assign link_tmg[0] = '0;

  // Column of copies
  for (genvar i = 0; i < COPIES; i++) begin : g_copy
    assign north_tlm[i] = bursts && i == BURST_COPY ? burst_tlm : link_tlm[i];
    assign copy_rst_n[i] = west_rst_n[i] && (!bursts || i == BURST_COPY);
    assign copy_valid[i] = west_valid[i] && (!bursts || i == BURST_COPY);
    assign copy_data[i] = west_beat[i] ? reg_word(REG_TELEMETRY, 32'h100 + i) : west_data[i];

    hibiscus_prc u_copy (
      .clk       (clk),
      .rst_n     (copy_rst_n[i]),
      .in_valid  (copy_valid[i]),
      .in_cfg    (west_cfg[i]),
      .in_sof    (west_sof[i]),
      .in_data   (copy_data[i]),
      .scan_en   (1'b0),
      .scan_in   (8'd0),
      .out_valid (out_valid[i]),
      .out_sof   (out_sof[i]),
      .out_data  (out_data[i]),
      .scan_out  (scan_out[i]),
      .north_tmg (link_tmg[i]),
      .north_tlm (north_tlm[i]),
      .south_tmg (link_tmg[i + 1]),
      .south_tlm (link_tlm[i + 1])
    );
  end

  always #(PERIOD / 2.0) clk = ~clk;

  string run_name;
  int    seed;
  int    frames;
  int    frame_vectors;
  int    frame_cycles;
  int    records;
  int    cycle = 0;
  int    errors = 0;
  int    unused_total = 0;
  bit    aborted = 1'b0;
  string abort_reason = "";

  // Per copy state at its own south edge
  bit          observed [COPIES];
  int          position [COPIES];
  int          lost [COPIES];
  int          loss_close [COPIES];
  int          excused [COPIES];
  int          unused [COPIES];
  int          most_waiting [COPIES];
  int          last_word [COPIES];
  logic [33:0] north_delay [COPIES][2];
  int          ready [COPIES];
  int          next_loss [COPIES];
  int          foreign_sent = 0;
  int          foreign_passed = 0;
  bit          busy = 1'b0;

  // Words collected at the bottom, by copy field
  logic [33:0] received [COPIES][MAX_WORDS];
  int          received_count [COPIES];

  function automatic logic [191:0] reg_word(logic [7:0] address, logic [31:0] data);
    return {4'd3, address, 148'd0, data};
  endfunction

  function automatic logic [191:0] coef_word(int n);
    logic [31:0] value = 32'(n) * 32'h2545_F491 + 32'h0135_7B1D;
    return {4'd1, 4'd0, 1'(n / 8), 3'(n), 2'(n / 16), 114'd0, value, ~value};
  endfunction

  function automatic logic [191:0] vector_word(int at);
    logic [31:0] value = 32'(at) * 32'h9E37_79B1 ^ 32'h6A09_E667;
    return {6{value}};
  endfunction

  function automatic void error(string text);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("column: error in cycle %0d: %s", cycle, text);
  endfunction

  // Close cycle of record q, where record 0 is that of frame 31
  function automatic int close_cycle(int q);
    int start_next;
    int last_vector;
    if (q == 0)
      return FIRST_VECTOR;
    start_next = FIRST_VECTOR + q * frame_cycles;
    last_vector = FIRST_VECTOR + (q - 1) * frame_cycles + SPACING * (frame_vectors - 1);
    return start_next > last_vector + LATENCY ? start_next : last_vector + LATENCY;
  endfunction

  function automatic logic [4:0] frame_number(int q);
    return 5'(q + 31);
  endfunction

  function automatic int last_close_before(int at);
    int q = 0;
    while (q < records - 1 && close_cycle(q + 1) <= at)
      q++;
    return q;
  endfunction

  // Drive the west pins of one cycle
  task automatic drive(int at);
    int offset = at - FIRST_VECTOR;
    int frame = offset / frame_cycles;
    int slot = offset % frame_cycles;

    rst_n = at >= 2;
    in_valid = 1'b0;
    in_cfg = 1'b0;
    in_sof = 1'b0;
    in_data = '0;
    telemetry_beat = 1'b0;

    if (at >= CONFIG_START && at < CONFIG_START + COEF_WRITES) begin
      in_valid = 1'b1;
      in_cfg = 1'b1;
      in_data = coef_word(at - CONFIG_START);
    end else if (at == CONFIG_START + COEF_WRITES) begin
      in_valid = 1'b1;
      in_cfg = 1'b1;
      in_data = {4'd2, 4'd0, 184'd0};
    end else if (at == CONFIG_START + COEF_WRITES + 1) begin
      in_valid = 1'b1;
      in_cfg = 1'b1;
      telemetry_beat = 1'b1;
    end else if (at == CONFIG_START + COEF_WRITES + 2) begin
      in_valid = 1'b1;
      in_cfg = 1'b1;
      in_data = reg_word(REG_NEXT_SET, 32'd0);
    end else if (offset >= 0 && (frame < frames && slot % SPACING == 0 && slot / SPACING < frame_vectors
                                 || frame == frames && slot == 0)) begin
      in_valid = 1'b1;
      in_sof = slot == 0;
      in_data = vector_word(at);
    end

    // Toggle the foreign chain state while frames run
    burst_tlm = '0;
    if (bursts && at >= CHECK_FROM && offset < frames * frame_cycles) begin
      if ($urandom % BURST_TOGGLE == 0)
        busy = !busy;
      if (busy) begin
        burst_tlm = {1'b1, 3'(FOREIGN_COPY), 30'($urandom)};
        foreign_sent++;
      end
    end
  endtask

  // Delay the west pins of each copy by its offset, in reset until they arrive
  task automatic delay_west(int at);
    west_line[at % WEST_LINE] = {rst_n, in_valid, in_cfg, in_sof, telemetry_beat, in_data};
    for (int i = 0; i < COPIES; i++)
      {west_rst_n[i], west_valid[i], west_cfg[i], west_sof[i], west_beat[i], west_data[i]} =
        at >= offset[i] ? west_line[(at - offset[i]) % WEST_LINE] : '0;
  endtask

  // Records whose history slot was overwritten lose what was not sent
  task automatic pass_losses(int at);
    for (int i = 0; i < COPIES; i++)
      while (next_loss[i] + HISTORY < records
             && close_cycle(next_loss[i] + HISTORY) + offset[i] + LOSS_STEP + 2 <= at) begin
        if (observed[i] && position[i] < (next_loss[i] + 1) * RECORD_WORDS) begin
          lost[i] += (next_loss[i] + 1) * RECORD_WORDS - position[i];
          position[i] = (next_loss[i] + 1) * RECORD_WORDS;
          loss_close[i] = close_cycle(next_loss[i] + HISTORY) + offset[i];
        end
        next_loss[i]++;
      end
  endtask

  // South edge of each copy against its north edge two cycles earlier
  task automatic check_copy(int i, int at);
    logic [33:0] south = link_tlm[i + 1];
    logic [33:0] earlier = north_delay[i][1];
    int          own = bursts ? BURST_COPY : i;
    int          waiting = ready[i] * RECORD_WORDS - position[i];

    if (waiting > most_waiting[i])
      most_waiting[i] = waiting;

    if ($isunknown(south[33]) || $isunknown(earlier[33]))
      error($sformatf("copy %0d: unknown valid bit, north %h two cycles earlier, south %h", i, earlier, south));
    else if (earlier[33]) begin
      if (south !== earlier)
        error($sformatf("copy %0d: south_tlm %h altered the valid word %h", i, south, earlier));
      else if (bursts && earlier[32:30] == FOREIGN_COPY)
        foreign_passed++;
    end else if (!south[33]) begin
      if (south !== earlier)
        error($sformatf("copy %0d: south_tlm %h altered the empty slot %h", i, south, earlier));
      // The buffer refills after a loss, so a copy may leave the slots of
      // K + 5 to K + 7 and K + 14 to K + 17 of that close empty
      if (waiting > 0 && loss_close[i] >= 0 && (at - loss_close[i] inside {[5:7], [14:17]}))
        excused[i]++;
      else if (waiting > 0) begin
        int q = last_close_before(at - offset[i]);
        unused[i]++;
        unused_total++;
        if (unused[i] <= MAX_REPORTS)
          $display("column: copy %0d: slot left empty in cycle %0d (K + %0d of the close of frame %0d) with %0d words waiting",
                   i, at, at - offset[i] - close_cycle(q), frame_number(q), waiting);
      end
    end else if (south[32:30] != 3'(own))
      error($sformatf("copy %0d: south_tlm %h in an empty slot has copy field %0d", i, south, south[32:30]));
    else if (position[i] >= records * RECORD_WORDS)
      error($sformatf("copy %0d: word %h beyond its %0d records", i, south, records));
    else begin
      int q = position[i] / RECORD_WORDS;
      if (at < close_cycle(q) + offset[i] + FIRST_WORD)
        error($sformatf("copy %0d: word %h of record %0d in cycle %0d, before K + %0d = %0d",
                        i, south, q, at, FIRST_WORD, close_cycle(q) + offset[i] + FIRST_WORD));
      position[i]++;
      last_word[i] = at;
    end

    north_delay[i][1] = north_delay[i][0];
    north_delay[i][0] = north_tlm[i];
  endtask

  // Collect the valid words at the bottom
  task automatic collect(logic [33:0] word);
    int copy;
    if (word[33] !== 1'b1)
      return;
    if ($isunknown(word)) begin
      error($sformatf("word %h at the bottom has unknown bits", word));
      return;
    end
    copy = word[32:30];
    if (bursts && copy == FOREIGN_COPY)
      return;
    if (!observed[copy])
      error($sformatf("word %h at the bottom from copy %0d, which is not in the run", word, copy));
    else begin
      if (received_count[copy] < MAX_WORDS)
        received[copy][received_count[copy]] = word;
      received_count[copy]++;
    end
  endtask

  // Records of one copy in order. A record may be cut or missing where
  // words were lost, so the frame number of each record's first part 2
  // word places it, at most 31 records past the one before.
  task automatic check_records(int i, output int complete, output int event_records, output int out_of_order);
    int count = received_count[i] < MAX_WORDS ? received_count[i] : MAX_WORDS;
    int q = -1;
    int length = 0;
    bit intact = 1'b0;

    complete = 0;
    event_records = 0;
    out_of_order = 0;
    for (int w = 0; w < count; w++) begin
      logic [33:0] word = received[i][w];
      int          feed = word[29:27];
      int          part = word[26:25];
      string       fault = "";

      // Count the events of each record
      if (part == 2 && word[13:6] != 8'd0) begin
        if (feed == 7) begin
          event_records++;
          if (event_records <= MAX_REPORTS)
            $display("column: copy %0d: event 7 count %0d in the record of frame %0d",
                     i, word[13:6], word[18:14]);
        end else
          error($sformatf("copy %0d: event %0d counted in the record of frame %0d, which the stimulus never causes",
                          i, feed, word[18:14]));
      end

      // Place the word in its record
      if (feed == 0 && part == 0) begin
        if (intact && length == RECORD_WORDS)
          complete++;
        q++;
        length = 0;
        intact = 1'b1;
      end
      if (q < 0 || length >= RECORD_WORDS || feed != length / 3 || part != length % 3)
        fault = $sformatf("expected feed %0d part %0d", length / 3, length % 3);
      else if (part == 2 && word[24:19] != '0)
        fault = "bits 24:19 set";
      else if (part == 2 && length == 2) begin
        int first = q;
        while (q < records && q < first + HISTORY && frame_number(q) != word[18:14])
          q++;
        if (q >= records || q >= first + HISTORY)
          fault = $sformatf("no record of frame %0d among records %0d to %0d", word[18:14], first,
                            first + HISTORY - 1);
      end else if (part == 2 && word[18:14] != frame_number(q))
        fault = $sformatf("expected frame %0d", frame_number(q));
      if (fault != "") begin
        out_of_order++;
        intact = 1'b0;
        if (out_of_order <= MAX_REPORTS)
          $display("column: copy %0d: word %0d at the bottom is %h, %s", i, w, word, fault);
      end
      length++;
    end
    if (intact && length == RECORD_WORDS)
      complete++;
  endtask

  initial begin
    int quiet;
    int waiting;
    int last_close;
    int drain_limit;
    int lost_total;
    int extra_total;
    int event_total;
    int order_total;

    rst_n = 1'b0;
    in_valid = 1'b0;
    in_cfg = 1'b0;
    in_sof = 1'b0;
    in_data = '0;
    telemetry_beat = 1'b0;
    burst_tlm = '0;
    void'($urandom(BURST_SEED));

    // Select the run
    if (!$value$plusargs("run=%s", run_name))
      run_name = "";
    if (run_name == "column" || run_name == "offsets") begin
      frame_vectors = 8;
      frame_cycles = 192;
      frames = 600;
    end else if (run_name == "bursts") begin
      bursts = 1'b1;
      frame_vectors = 2;
      frame_cycles = 62;
      frames = 800;
    end else begin
      $error("column: FAIL, no run %s (+run=column, +run=bursts or +run=offsets)", run_name);
      $finish;
    end
    void'($value$plusargs("frames=%d", frames));

    // Offset the closes of the copies, by the fixed set or from a seed
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
      if (run_name == "offsets")
        foreach (offset[i])
          offset[i] = $urandom_range(frame_cycles - 1);
    end else if (run_name == "offsets")
      offset = CLOSE_OFFSETS;
    latest = offset.max()[0];

    records = frames + 1;
    last_close = close_cycle(records - 1);
    drain_limit = last_close + latest + HISTORY * frame_cycles + 200;
    for (int i = 0; i < COPIES; i++) begin
      observed[i] = !bursts || i == BURST_COPY;
      ready[i] = 0;
      next_loss[i] = 0;
      position[i] = 0;
      lost[i] = 0;
      loss_close[i] = -1;
      excused[i] = 0;
      unused[i] = 0;
      most_waiting[i] = 0;
      last_word[i] = 0;
      received_count[i] = 0;
      north_delay[i] = '{default: '0};
    end

    // Refuse a stimulus whose starts the block would refuse
    if (frames < 1 || frames > MAX_FRAMES || frame_cycles < SPACING * frame_vectors
        || 2 * frame_cycles < close_cycle(1) - FIRST_VECTOR + BANK_FREE) begin
      $error("column: FAIL run %s: %0d frames of %0d vectors in %0d cycles is not a stimulus of this bench",
             run_name, frames, frame_vectors, frame_cycles);
      $finish;
    end
    $display("column: run %s, %0d %s, %0d frames of %0d vectors in %0d cycles, %0d records each, last close in cycle %0d",
             run_name, bursts ? 1 : COPIES, bursts ? "copy on a bursty chain" : "copies", frames, frame_vectors,
             frame_cycles, records, last_close);
    if (latest > 0) begin
      string late = $sformatf("%0d", offset[0]);
      for (int i = 1; i < COPIES; i++)
        late = {late, $sformatf(", %0d", offset[i])};
      $display("column: closes of copies 0 to %0d late by %s cycles", COPIES - 1, late);
    end

    // Drive after each rising edge and check in mid-cycle
    quiet = 0;
    for (cycle = 0; cycle < drain_limit; cycle++) begin
      if (cycle > 0) begin
        @(posedge clk);
        #(PERIOD * 0.2);
      end
      drive(cycle);
      delay_west(cycle);
      #(PERIOD * 0.3);

      foreach (ready[i])
        while (ready[i] < records && close_cycle(ready[i]) + offset[i] + FIRST_WORD <= cycle)
          ready[i]++;
      pass_losses(cycle);
      if (cycle >= CHECK_FROM) begin
        for (int i = 0; i < COPIES; i++)
          if (observed[i])
            check_copy(i, cycle);
        collect(link_tlm[bursts ? BURST_COPY + 1 : COPIES]);
      end else
        for (int i = 0; i < COPIES; i++) begin
          north_delay[i][1] = north_delay[i][0];
          north_delay[i][0] = north_tlm[i];
        end

      // Progress
      if (cycle > FIRST_VECTOR && (cycle - FIRST_VECTOR) % (100 * frame_cycles) == 0)
        $display("column: frame %0d of %0d in cycle %0d, %0d words at the bottom, %0d slots left empty, %0d errors",
                 (cycle - FIRST_VECTOR) / frame_cycles, frames, cycle,
                 received_count.sum(), unused_total, errors);

      // Stop once every copy has sent or lost its records and no word is on the way
      waiting = 0;
      quiet++;
      for (int i = 0; i < COPIES; i++)
        if (observed[i]) begin
          waiting += records * RECORD_WORDS - position[i];
          if (link_tlm[i + 1][33] !== 1'b0)
            quiet = 0;
        end
      if (cycle > last_close + latest + FIRST_WORD && waiting == 0 && quiet >= QUIET_CYCLES)
        break;
    end
    if (cycle >= drain_limit) begin
      aborted = 1'b1;
      abort_reason = $sformatf("chain not empty %0d cycles after the last close", drain_limit - last_close - latest);
    end

    // Summary of each copy
    lost_total = 0;
    extra_total = 0;
    event_total = 0;
    order_total = 0;
    for (int i = 0; i < COPIES; i++)
      if (observed[i]) begin
        int complete;
        int event_records;
        int out_of_order;
        int missing;
        missing = records * RECORD_WORDS - received_count[i];
        check_records(i, complete, event_records, out_of_order);
        $display("column: copy %0d: %0d of %0d records complete, %0d words, %0d lost, %0d records with event 7, %0d slots left empty, at most %0d words waiting, last word in cycle %0d (K + %0d of the last close)",
                 i, complete, records, received_count[i], missing > 0 ? missing : 0, event_records, unused[i],
                 most_waiting[i], last_word[i], last_word[i] - last_close - offset[i]);
        if (missing > 0)
          lost_total += missing;
        else
          extra_total -= missing;
        event_total += event_records;
        order_total += out_of_order;
        if (excused[i] > 0)
          $display("column: copy %0d: %0d slots left empty just after a loss, as the refill allows", i, excused[i]);
        if (lost[i] != (missing > 0 ? missing : 0))
          $display("column: copy %0d: %0d words counted lost at its own south edge", i, lost[i]);
      end
    if (bursts) begin
      $display("column: %0d foreign words passed unchanged, %0d sent", foreign_passed, foreign_sent);
      if (foreign_passed != foreign_sent)
        error($sformatf("%0d foreign words sent, %0d passed", foreign_sent, foreign_passed));
    end

    // Report
    if (aborted || errors > 0 || unused_total > 0 || lost_total > 0 || extra_total > 0 || event_total > 0 || order_total > 0) begin
      string causes;
      causes = "";
      if (unused_total > 0)
        causes = {causes, $sformatf(", unused slots %0d", unused_total)};
      if (lost_total > 0)
        causes = {causes, $sformatf(", lost words %0d", lost_total)};
      if (extra_total > 0)
        causes = {causes, $sformatf(", extra words %0d", extra_total)};
      if (event_total > 0)
        causes = {causes, $sformatf(", event 7 in %0d records", event_total)};
      if (order_total > 0)
        causes = {causes, $sformatf(", words out of order %0d", order_total)};
      if (errors > 0)
        causes = {causes, $sformatf(", other errors %0d", errors)};
      if (aborted)
        causes = {causes, ", ", abort_reason};
      $error("column: FAIL run %s: %s", run_name, causes.substr(2, causes.len() - 1));
    end else
      $display("column: PASS run %s, %0d words in %0d records, every empty slot used, chain empty in cycle %0d",
               run_name, received_count.sum(), records * (bursts ? 1 : COPIES), cycle);
    $finish;
  end

endmodule
