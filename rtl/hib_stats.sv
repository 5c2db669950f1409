// Frame statistics, backoff and telemetry queue

module hib_stats (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         frame_start,
  input  logic         frame_parity,
  input  logic         acc_valid,
  input  logic         acc_parity,
  input  logic [3:0]   input_event,
  input  logic [2:0]   config_event,
  input  logic         clip_valid,
  input  logic         clip_hit,
  input  logic [2:0]   clip_feed,
  input  logic         clip_parity,
  input  logic         out_valid,
  input  logic         out_parity,
  input  logic [191:0] out_data,
  input  logic [23:0]  home_feed,
  input  logic [15:0]  clip_budget,
  input  logic [15:0]  step_down,
  input  logic [15:0]  step_up,
  input  logic [15:0]  backoff_min,
  input  logic [2:0]   telemetry_copy,
  input  logic         telemetry_enable,
  input  logic         tlm_take,
  output logic [1:0]   bank_free,
  output logic [127:0] backoff_gain,
  output logic         tlm_valid,
  output logic [33:0]  tlm_word
);

  localparam int BUFFER_DEPTH = 5;
  localparam logic [6:0] TAIL_CYCLES = 7'd87;
  localparam logic [3:0] FREE_CYCLES = 4'd10;

  // Frame bookkeeping

  logic       current_parity;
  logic [4:0] frame_count;
  logic [1:0] live;
  logic [1:0] prologue;
  logic [4:0] number [2];
  logic [6:0] tail_timer [2];
  logic [3:0] free_count [2];
  logic [1:0] close_now;

  always_ff @(posedge clk)
    if (rst) begin
      current_parity <= 1'b1;
      frame_count <= 5'd0;
    end else if (frame_start) begin
      current_parity <= frame_parity;
      frame_count <= frame_count + 5'd1;
    end

  // Close a frame in cycle K + 2 internally, K = max(S_next, a_last + 88) at the pins.
  // The next start is seen with frame_start in S_next + 2, and the tail timer, loaded
  // with 87 by acc_valid in a + 2, reaches 0 in a + 90. The free count then runs from
  // 10 in K + 3 to 0 in K + 13, the cycle in which hib_input judges a beat of K + 12.
  for (genvar p = 0; p < 2; p++) begin : g_frame
    assign close_now[p] = live[p] && tail_timer[p] == 7'd0
                          && (current_parity != 1'(p) || (frame_start && frame_parity != 1'(p)));
    assign bank_free[p] = !live[p] && free_count[p] == 4'd0;

    always_ff @(posedge clk)
      if (rst) begin
        live[p] <= 1'(p);
        prologue[p] <= 1'(p);
        number[p] <= 5'd31;
      end else if (frame_start && frame_parity == 1'(p)) begin
        live[p] <= 1'b1;
        prologue[p] <= 1'b0;
        number[p] <= frame_count;
      end else if (close_now[p]) begin
        live[p] <= 1'b0;
      end

    always_ff @(posedge clk)
      if (rst)
        tail_timer[p] <= 7'd0;
      else if (acc_valid && acc_parity == 1'(p))
        tail_timer[p] <= TAIL_CYCLES;
      else if (tail_timer[p] != 7'd0)
        tail_timer[p] <= tail_timer[p] - 7'd1;

    always_ff @(posedge clk)
      if (rst)
        free_count[p] <= 4'd0;
      else if (close_now[p])
        free_count[p] <= FREE_CYCLES;
      else if (free_count[p] != 4'd0)
        free_count[p] <= free_count[p] - 4'd1;
  end

  // Clip flags

  logic       clip_count;
  logic [2:0] clip_count_feed;
  logic       clip_count_parity;

  always_ff @(posedge clk)
    if (rst)
      clip_count <= 1'b0;
    else
      clip_count <= clip_valid && clip_hit;

  always_ff @(posedge clk) begin
    clip_count_feed <= clip_feed;
    clip_count_parity <= clip_parity;
  end

  // Output power, one feed a cycle from a copy of the result

  logic         copy_clk;
  logic [191:0] result_copy;
  logic         copy_parity;
  logic         power_run;
  logic [2:0]   power_feed;
  logic [23:0]  power_sample;

  hib_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (out_valid || rst),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    result_copy <= out_data;
    copy_parity <= out_parity;
  end

  always_ff @(posedge clk)
    if (rst) begin
      power_run <= 1'b0;
      power_feed <= 3'd0;
    end else if (out_valid) begin
      power_run <= 1'b1;
      power_feed <= 3'd0;
    end else if (power_run) begin
      power_run <= power_feed != 3'd7;
      power_feed <= power_feed + 3'd1;
    end

  assign power_sample = result_copy[24*power_feed +: 24];

  // Square, sum, then read the running total
  logic        square_valid;
  logic        square_parity;
  logic [2:0]  square_feed;
  logic [22:0] square_i;
  logic [22:0] square_q;
  logic        sample_valid;
  logic        sample_parity;
  logic [2:0]  sample_feed;
  logic [23:0] sample_power;
  logic        total_valid;
  logic        total_parity;
  logic [2:0]  total_feed;
  logic [23:0] total_sample;
  logic [39:0] total_old;
  logic [39:0] power [2][8];

  always_ff @(posedge clk)
    if (rst) begin
      square_valid <= 1'b0;
      sample_valid <= 1'b0;
      total_valid <= 1'b0;
    end else begin
      square_valid <= power_run;
      sample_valid <= square_valid;
      total_valid <= sample_valid;
    end

  always_ff @(posedge clk) begin
    square_parity <= copy_parity;
    square_feed <= power_feed;
    square_i <= square(power_sample[11:0]);
    square_q <= square(power_sample[23:12]);
    sample_parity <= square_parity;
    sample_feed <= square_feed;
    sample_power <= {1'b0, square_i} + {1'b0, square_q};
    total_parity <= sample_parity;
    total_feed <= sample_feed;
    total_sample <= sample_power;
    total_old <= power[sample_parity][sample_feed];
  end

  function automatic logic [22:0] square(logic signed [11:0] sample);
    logic signed [22:0] product;
    product = sample * sample;
    return product;
  endfunction

  // Events of this cycle go to the frame current in the cycle of their beat

  logic       loss_event;
  logic [7:0] events;
  logic       event_parity;

  assign events = {loss_event, config_event, input_event};
  assign event_parity = frame_start ? frame_parity : current_parity;

  // Frame banks

  logic [15:0] clips [2][8];
  logic [7:0]  event_count [2][8];
  logic [23:0] bank_home_feed [2];
  logic [15:0] bank_clip_budget [2];
  logic [15:0] bank_step_down [2];
  logic [15:0] bank_step_up [2];
  logic [15:0] bank_backoff_min [2];

  for (genvar p = 0; p < 2; p++) begin : g_bank
    logic        bank_start;
    logic        bank_power;
    logic        bank_clip;
    logic        bank_event;
    logic        bank_clk;
    logic [39:0] bank_power_total [8];
    logic [15:0] bank_clips [8];
    logic [7:0]  bank_events [8];
    logic [23:0] home;
    logic [15:0] budget;
    logic [15:0] down;
    logic [15:0] up;
    logic [15:0] minimum;

    assign bank_start = frame_start && frame_parity == 1'(p);
    assign bank_power = total_valid && total_parity == 1'(p);
    assign bank_clip = clip_count && clip_count_parity == 1'(p);
    assign bank_event = events != 8'd0 && event_parity == 1'(p);

    hib_clock_gate u_gate (
      .clk         (clk),
      .enable      (bank_start || bank_power || bank_clip || bank_event || rst),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    // Clear the bank at reset and at the start of its frame
    always_ff @(posedge bank_clk)
      for (int f = 0; f < 8; f++)
        if (rst) begin
          bank_power_total[f] <= 40'd0;
          bank_clips[f] <= 16'd0;
          bank_events[f] <= 8'd0;
        end else if (bank_start) begin
          bank_power_total[f] <= 40'd0;
          bank_clips[f] <= 16'd0;
          bank_events[f] <= {7'd0, events[f]};
        end else begin
          if (bank_power && total_feed == 3'(f))
            bank_power_total[f] <= add_power(total_old, total_sample);
          if (bank_clip && clip_count_feed == 3'(f) && bank_clips[f] != 16'hFFFF)
            bank_clips[f] <= bank_clips[f] + 16'd1;
          if (bank_event && events[f] && bank_events[f] != 8'hFF)
            bank_events[f] <= bank_events[f] + 8'd1;
        end

    // Take the update parameters at the start of the frame
    always_ff @(posedge bank_clk)
      if (bank_start) begin
        home <= home_feed;
        budget <= clip_budget;
        down <= step_down;
        up <= step_up;
        minimum <= backoff_min;
      end

    for (genvar f = 0; f < 8; f++) begin : g_feed
      assign power[p][f] = bank_power_total[f];
      assign clips[p][f] = bank_clips[f];
      assign event_count[p][f] = bank_events[f];
    end

    assign bank_home_feed[p] = home;
    assign bank_clip_budget[p] = budget;
    assign bank_step_down[p] = down;
    assign bank_step_up[p] = up;
    assign bank_backoff_min[p] = minimum;
  end

  function automatic logic [39:0] add_power(logic [39:0] total, logic [23:0] sample);
    logic [40:0] sum;
    sum = {1'b0, total} + 41'(sample);
    return sum[40] ? 40'hFF_FFFF_FFFF : sum[39:0];
  endfunction

  // Close sequence

  logic [3:0] close_step;
  logic       close_bank;
  logic [4:0] close_number;
  logic       close_prologue;
  logic       close_queue;
  logic [2:0] close_copy;

  always_ff @(posedge clk)
    if (rst)
      close_step <= 4'd0;
    else if (close_now != 2'd0)
      close_step <= 4'd1;
    else if (close_step == 4'd11)
      close_step <= 4'd0;
    else if (close_step != 4'd0)
      close_step <= close_step + 4'd1;

  // Note the closing frame and the telemetry setting at the close
  always_ff @(posedge clk)
    if (close_now != 2'd0) begin
      close_bank <= close_now[1];
      close_number <= number[close_now[1]];
      close_prologue <= prologue[close_now[1]];
      close_queue <= telemetry_enable;
      close_copy <= telemetry_copy;
    end

  // Backoff update, beams j and j + 4 in steps 1 to 4

  logic        update_issue;
  logic [1:0]  update_beam;
  logic [1:0]  multiply_valid;
  logic [1:0]  select_valid;
  logic [2:0]  multiply_beam [2];
  logic [2:0]  select_beam [2];
  logic        multiply_over [2];
  logic [3:0]  multiply_quiet [2];
  logic        select_over [2];
  logic [15:0] multiply_gain [2];
  logic [15:0] multiply_down [2];
  logic [15:0] multiply_up [2];
  logic [15:0] multiply_min [2];
  logic [15:0] select_min [2];
  logic [31:0] product [2];
  logic [16:0] raised [2];
  logic [15:0] backoff [8];
  logic        backoff_clk;

  assign update_issue = close_step >= 4'd1 && close_step <= 4'd4 && !close_prologue;
  assign update_beam = 2'(close_step - 4'd1);

  // Gate the backoff gains' clock. One gate serves both lanes, because an
  // array written on two clocks is left unmapped by the mutation prover.
  hib_clock_gate u_backoff_gate (
    .clk         (clk),
    .enable      (select_valid != 2'd0 || rst),
    .test_enable (scan_en),
    .gated_clk   (backoff_clk)
  );

  for (genvar lane = 0; lane < 2; lane++) begin : g_update
    logic [2:0]  beam;
    logic [2:0]  home;
    logic [16:0] floor_gain;
    logic [15:0] bounded;

    assign beam = {1'(lane), update_beam};
    assign home = bank_home_feed[close_bank][3*beam +: 3];

    // Compare the home feed's clips with the budget, and test each group
    // of four bits of the count for zero
    always_ff @(posedge clk)
      if (rst)
        multiply_valid[lane] <= 1'b0;
      else
        multiply_valid[lane] <= update_issue;

    always_ff @(posedge clk) begin
      multiply_beam[lane] <= beam;
      multiply_over[lane] <= clips[close_bank][home] > bank_clip_budget[close_bank];
      for (int g = 0; g < 4; g++)
        multiply_quiet[lane][g] <= clips[close_bank][home][4*g +: 4] == 4'd0;
      multiply_gain[lane] <= backoff[beam];
      multiply_down[lane] <= bank_step_down[close_bank];
      multiply_up[lane] <= bank_step_up[close_bank];
      multiply_min[lane] <= bank_backoff_min[close_bank];
    end

    // Form both candidates. A count above the budget steps the gain down
    // and a count of zero steps it up; a count from 1 to the budget holds
    // it, so neither the write nor the gate's enable rises for the beam.
    always_ff @(posedge clk)
      if (rst)
        select_valid[lane] <= 1'b0;
      else
        select_valid[lane] <= multiply_valid[lane] && (multiply_over[lane] || multiply_quiet[lane] == 4'hF);

    always_ff @(posedge clk) begin
      select_beam[lane] <= multiply_beam[lane];
      select_over[lane] <= multiply_over[lane];
      select_min[lane] <= multiply_min[lane];
      product[lane] <= multiply_gain[lane] * multiply_down[lane];
      raised[lane] <= {1'b0, multiply_gain[lane]} + {1'b0, multiply_up[lane]};
    end

    // Bound the result by backoff_min and 1.0
    always_comb begin
      floor_gain = select_over[lane] ? {1'b0, product[lane][31:16]} : raised[lane];
      if (floor_gain < {1'b0, select_min[lane]})
        floor_gain = {1'b0, select_min[lane]};
      bounded = floor_gain > 17'h08000 ? 16'h8000 : floor_gain[15:0];
    end

    for (genvar j = lane * 4; j < lane * 4 + 4; j++) begin : g_beam
      always_ff @(posedge backoff_clk)
        if (rst)
          backoff[j] <= 16'h8000;
        else if (select_valid[lane] && select_beam[lane] == 3'(j))
          backoff[j] <= bounded;

      assign backoff_gain[16*j +: 16] = backoff[j];
    end
  end

  // Record words, read in steps 3 to 10 and written in steps 4 to 11.
  // The power of feed f is final in a + 93 + f, and step 3 + f comes no earlier.

  logic        record_write;
  logic [7:0]  record_addr;
  logic [63:0] record_word;
  logic [2:0]  record_feed;

  assign record_feed = 3'(close_step - 4'd3);

  always_ff @(posedge clk)
    if (rst)
      record_write <= 1'b0;
    else
      record_write <= close_step >= 4'd3 && close_step <= 4'd10;

  always_ff @(posedge clk) begin
    record_addr <= {close_number, record_feed};
    record_word <= {event_count[close_bank][record_feed], clips[close_bank][record_feed],
                    power[close_bank][record_feed]};
  end

  // Telemetry queue of closed records

  logic [4:0] queue_slot [32];
  logic [2:0] queue_copy [32];
  logic [4:0] queue_read;
  logic [4:0] queue_write;
  logic [5:0] queue_count;
  logic       queue_push;
  logic       queue_pop;
  logic       queue_ready;
  logic [4:0] head_slot;
  logic [2:0] head_copy;
  logic       drop_step;
  logic       drop_queue;
  logic       queue_clk;

  assign queue_ready = queue_count != 6'd0;
  assign head_slot = queue_slot[queue_read];
  assign head_copy = queue_copy[queue_read];
  assign queue_push = close_step == 4'd11 && close_queue;

  // Drop the record of frame n - 32 whose slot the closing frame takes
  assign drop_step = close_step == 4'd1;
  assign drop_queue = drop_step && queue_ready && head_slot == close_number;

  // Gate the queue entries' clock
  hib_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (queue_push || rst),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk)
    if (queue_push) begin
      queue_slot[queue_write] <= close_number;
      queue_copy[queue_write] <= close_copy;
    end

  always_ff @(posedge clk)
    if (rst) begin
      queue_read <= 5'd0;
      queue_write <= 5'd0;
      queue_count <= 6'd0;
    end else begin
      if (queue_push)
        queue_write <= queue_write + 5'd1;
      if (queue_pop)
        queue_read <= queue_read + 5'd1;
      queue_count <= queue_count + 6'(queue_push) - 6'(queue_pop);
    end

  // Fetch the head record's words while the record writes leave the SRAM free

  localparam int COUNT_BITS = $clog2(BUFFER_DEPTH + 1);

  logic                  fetch;
  logic [2:0]            fetch_feed;
  logic                  fetch_pending;
  logic [4:0]            pending_slot;
  logic [2:0]            pending_copy;
  logic [2:0]            pending_feed;
  logic [COUNT_BITS-1:0] buffer_count;
  logic [63:0]           stats_read;

  assign fetch = queue_ready && !record_write && !drop_step
                 && 32'(buffer_count) + 32'(fetch_pending) < BUFFER_DEPTH;
  assign queue_pop = drop_queue || (fetch && fetch_feed == 3'd7);

  always_ff @(posedge clk)
    if (rst)
      fetch_feed <= 3'd0;
    else if (drop_queue)
      fetch_feed <= 3'd0;
    else if (fetch)
      fetch_feed <= fetch_feed + 3'd1;

  always_ff @(posedge clk)
    if (rst)
      fetch_pending <= 1'b0;
    else
      fetch_pending <= fetch;

  always_ff @(posedge clk) begin
    pending_slot <= head_slot;
    pending_copy <= head_copy;
    pending_feed <= fetch_feed;
  end

  hib_ram_1p_256x64 u_history (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .en      (record_write || fetch),
    .wr      (record_write),
    .addr    (record_write ? record_addr : {head_slot, fetch_feed}),
    .wr_data (record_word),
    .rd_data (stats_read)
  );

  // Word buffer: a ring of five entries, each giving three telemetry words.
  // Five feeds carry the send through the nine cycles of a close in which
  // the SRAM is not read, at one word a cycle.

  localparam int INDEX_BITS = $clog2(BUFFER_DEPTH);

  logic [63:0] buffer_data [BUFFER_DEPTH];
  logic [4:0]  buffer_slot [BUFFER_DEPTH];
  logic [2:0]  buffer_copy [BUFFER_DEPTH];
  logic [2:0]  buffer_feed [BUFFER_DEPTH];
  logic [INDEX_BITS-1:0] buffer_read;
  logic [1:0]  buffer_part;
  logic [4:0]  tlm_slot;
  logic        buffer_push;
  logic        buffer_pop;
  logic        word_load;
  logic        word_lost;
  logic        pending_lost;
  logic [BUFFER_DEPTH-1:0] entry_lost;
  logic [COUNT_BITS-1:0]   lost_count;
  logic [COUNT_BITS-1:0]   buffer_leave;
  logic [INDEX_BITS-1:0]   buffer_write;
  logic [INDEX_BITS-1:0]   buffer_head;
  logic        buffer_clk;
  logic [74:0] payload;

  // Reduce every index modulo the depth, so that no code of the read index,
  // reachable or not, addresses past the last entry. With unused codes
  // reading past the end, the equivalence proof found no register relation.
  function automatic logic [INDEX_BITS-1:0] ring(logic [INDEX_BITS-1:0] index, logic [COUNT_BITS-1:0] step);
    logic [INDEX_BITS+1:0] sum;
    sum = (INDEX_BITS+2)'(index) + (INDEX_BITS+2)'(step);
    if (sum >= (INDEX_BITS+2)'(2 * BUFFER_DEPTH))
      sum = sum - (INDEX_BITS+2)'(2 * BUFFER_DEPTH);
    else if (sum >= (INDEX_BITS+2)'(BUFFER_DEPTH))
      sum = sum - (INDEX_BITS+2)'(BUFFER_DEPTH);
    return INDEX_BITS'(sum);
  endfunction

  assign buffer_head = ring(buffer_read, '0);
  assign buffer_write = ring(buffer_head, buffer_count);
  assign pending_lost = drop_step && fetch_pending && pending_slot == close_number;
  assign buffer_push = fetch_pending && !pending_lost;
  assign word_lost = drop_step && tlm_valid && !tlm_take && tlm_slot == close_number;

  // The dropped record is the oldest, so its words lead the buffer
  always_comb begin
    lost_count = '0;
    for (int i = 0; i < BUFFER_DEPTH; i++) begin
      entry_lost[i] = drop_step && 32'(i) < 32'(buffer_count)
                      && buffer_slot[ring(buffer_head, COUNT_BITS'(i))] == close_number;
      lost_count = lost_count + COUNT_BITS'(entry_lost[i]);
    end
  end

  // A word goes on offer in every cycle that frees the offer, the drop step
  // included, unless the first buffered word belongs to the dropped record
  assign word_load = (!tlm_valid || tlm_take) && buffer_count != '0 && !entry_lost[0];
  assign buffer_pop = word_load && buffer_part == 2'd2;
  assign buffer_leave = lost_count + COUNT_BITS'(buffer_pop);

  // Gate the word buffer's clock
  hib_clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (buffer_push || rst),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk)
    if (buffer_push) begin
      buffer_data[buffer_write] <= stats_read;
      buffer_slot[buffer_write] <= pending_slot;
      buffer_copy[buffer_write] <= pending_copy;
      buffer_feed[buffer_write] <= pending_feed;
    end

  always_ff @(posedge clk)
    if (rst) begin
      buffer_read <= '0;
      buffer_count <= '0;
      buffer_part <= 2'd0;
    end else begin
      buffer_read <= ring(buffer_head, buffer_leave);
      buffer_count <= buffer_count + COUNT_BITS'(buffer_push) - buffer_leave;
      if (entry_lost[0] || buffer_pop)
        buffer_part <= 2'd0;
      else if (word_load)
        buffer_part <= buffer_part + 2'd1;
    end

  // Form the telemetry word from the head entry
  assign payload = {6'd0, buffer_slot[buffer_head], buffer_data[buffer_head]};

  always_ff @(posedge clk)
    if (rst)
      tlm_valid <= 1'b0;
    else if (word_load)
      tlm_valid <= 1'b1;
    else if (tlm_take || word_lost)
      tlm_valid <= 1'b0;

  always_ff @(posedge clk)
    if (word_load) begin
      tlm_word <= {1'b1, buffer_copy[buffer_head], buffer_feed[buffer_head], buffer_part,
                   payload[25*buffer_part +: 25]};
      tlm_slot <= buffer_slot[buffer_head];
    end

  // Count a lost record as event 7 of the current frame
  always_ff @(posedge clk)
    if (rst)
      loss_event <= 1'b0;
    else
      loss_event <= drop_queue || pending_lost || word_lost || entry_lost != '0;

endmodule
