// Configuration decoder and set flags

module hib_config (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         cfg_beat,
  input  logic [13:0]  cfg_head,
  input  logic [63:0]  cfg_body,
  input  logic         vec_write,
  input  logic [3:0]   vec_set,
  input  logic         set_switch,
  output logic         active_valid,
  output logic [3:0]   active_set,
  output logic [3:0]   next_set,
  output logic         next_selectable,
  output logic         cw_valid,
  output logic [2:0]   cw_feed,
  output logic [6:0]   cw_addr,
  output logic [63:0]  cw_data,
  output logic [2:0]   config_event,
  output logic [127:0] cfg_gain,
  output logic [127:0] cfg_threshold,
  output logic [23:0]  home_feed,
  output logic [15:0]  clip_budget,
  output logic [15:0]  step_down,
  output logic [15:0]  step_up,
  output logic [15:0]  backoff_min,
  output logic [2:0]   telemetry_copy,
  output logic         telemetry_enable
);

  localparam logic [3:0] OP_COEF = 4'd1;
  localparam logic [3:0] OP_COMMIT = 4'd2;
  localparam logic [3:0] OP_REG = 4'd3;
  localparam logic [6:0] LOCK_CYCLES = 7'd87;

  logic [3:0]  opcode;
  logic [3:0]  set_index;
  logic [5:0]  word_index;
  logic [2:0]  feed;
  logic [7:0]  reg_addr;
  logic [23:0] reg_data;
  logic        coef_write;
  logic        commit;
  logic        reg_write;
  logic        rate_hit;
  logic        locked;
  logic        refused;
  logic        stale_hit;
  logic        previous_write;
  logic [2:0]  previous_feed;
  logic [15:0] selectable;
  logic [15:0] lock_busy;
  logic [15:0] set_stale;
  logic [63:0] stale [16];
  logic [6:0]  lock_count [16];

  // Decode the beat
  assign opcode = cfg_head[13:10];
  assign set_index = cfg_head[9:6];
  assign word_index = cfg_head[5:0];
  assign feed = cfg_head[4:2];
  assign reg_addr = cfg_head[9:2];
  assign reg_data = cfg_body[23:0];
  assign coef_write = cfg_beat && opcode == OP_COEF;
  assign commit = cfg_beat && opcode == OP_COMMIT;
  assign reg_write = cfg_beat && opcode == OP_REG;

  // Judge a coefficient write, rate rule first
  assign rate_hit = previous_write && previous_feed == feed;
  assign locked = (active_valid && active_set == set_index) || lock_busy[set_index];
  assign refused = rate_hit || locked;

  always_ff @(posedge clk)
    if (rst)
      previous_write <= 1'b0;
    else
      previous_write <= coef_write;

  always_ff @(posedge clk)
    previous_feed <= feed;

  // Pass accepted writes to the coefficient SRAMs
  always_ff @(posedge clk)
    if (rst)
      cw_valid <= 1'b0;
    else
      cw_valid <= coef_write && !refused;

  always_ff @(posedge clk) begin
    cw_feed <= feed;
    cw_addr <= {set_index, word_index[5], word_index[1:0]};
    cw_data <= cfg_body;
  end

  // Flag refused words as stale and clear those rewritten
  logic stale_clk;

  hib_clock_gate u_stale_gate (
    .clk         (clk),
    .enable      (coef_write || rst),
    .test_enable (scan_en),
    .gated_clk   (stale_clk)
  );

  always_ff @(posedge stale_clk)
    if (rst)
      for (int s = 0; s < 16; s++)
        stale[s] <= 64'd0;
    else
      stale[set_index][word_index] <= refused;

  for (genvar s = 0; s < 16; s++) begin : g_set_state
    assign set_stale[s] = |stale[s];
    assign lock_busy[s] = lock_count[s] != 7'd0;
  end

  // Make a set selectable on a clean commit, and not on any write to it
  assign stale_hit = set_stale[set_index];

  always_ff @(posedge clk)
    if (rst)
      selectable <= 16'd0;
    else if (coef_write)
      selectable[set_index] <= 1'b0;
    else if (commit && !stale_hit)
      selectable[set_index] <= 1'b1;

  assign next_selectable = selectable[next_set];

  // Count the events of configuration beats
  always_ff @(posedge clk)
    if (rst)
      config_event <= 3'd0;
    else begin
      config_event[0] <= coef_write && !rate_hit && locked;
      config_event[1] <= coef_write && rate_hit;
      config_event[2] <= commit && stale_hit;
    end

  // Hold the active set from the frame start
  always_ff @(posedge clk)
    if (rst) begin
      active_valid <= 1'b0;
      active_set <= 4'd0;
    end else if (set_switch) begin
      active_valid <= 1'b1;
      active_set <= next_set;
    end

  // Lock a set for 88 cycles after each vector that uses it
  always_ff @(posedge clk)
    for (int s = 0; s < 16; s++)
      if (rst)
        lock_count[s] <= 7'd0;
      else if (vec_write && vec_set == 4'(s))
        lock_count[s] <= LOCK_CYCLES;
      else if (lock_busy[s])
        lock_count[s] <= lock_count[s] - 7'd1;

  // Write the shadow registers
  logic shadow_clk;

  hib_clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (reg_write || rst),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk)
    if (rst) begin
      cfg_gain <= {8{16'h8000}};
      cfg_threshold <= {8{16'hFFFF}};
      next_set <= 4'd0;
      home_feed <= 24'hFAC688;
      clip_budget <= 16'hFFFF;
      step_down <= 16'hF000;
      step_up <= 16'h0100;
      backoff_min <= 16'h2000;
      telemetry_copy <= 3'd0;
      telemetry_enable <= 1'b0;
    end else begin
      for (int f = 0; f < 8; f++) begin
        if (reg_addr == 8'(f))
          cfg_gain[16*f +: 16] <= reg_data[15:0];
        if (reg_addr == 8'(8 + f))
          cfg_threshold[16*f +: 16] <= reg_data[15:0];
      end
      case (reg_addr)
        8'h10: next_set <= reg_data[3:0];
        8'h11: home_feed <= reg_data[23:0];
        8'h12: clip_budget <= reg_data[15:0];
        8'h13: step_down <= reg_data[15:0];
        8'h14: step_up <= reg_data[15:0];
        8'h15: backoff_min <= reg_data[15:0];
        8'h16: begin
          telemetry_copy <= reg_data[2:0];
          telemetry_enable <= reg_data[8];
        end
        default: ;
      endcase
    end

endmodule
