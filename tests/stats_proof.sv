// Backoff hold band against the clip count

module stats_proof (
  input  logic         clk,
  input  logic         reset_request,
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
  input  logic         tlm_take
);

  // Reset for the first three cycles, then whenever requested
  logic [1:0] cycle = 2'd0;
  logic       rst;

  assign rst = cycle != 2'd3 || reset_request;

  always_ff @(posedge clk) begin
    if (cycle != 2'd3) begin
      cycle <= cycle + 2'd1;
    end
  end

  logic [1:0]   bank_free;
  logic [127:0] backoff_gain;
  logic         tlm_valid;
  logic [33:0]  tlm_word;

  hib_stats u_stats (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (1'b0),
    .frame_start      (frame_start),
    .frame_parity     (frame_parity),
    .acc_valid        (acc_valid),
    .acc_parity       (acc_parity),
    .input_event      (input_event),
    .config_event     (config_event),
    .clip_valid       (clip_valid),
    .clip_hit         (clip_hit),
    .clip_feed        (clip_feed),
    .clip_parity      (clip_parity),
    .out_valid        (out_valid),
    .out_parity       (out_parity),
    .out_data         (out_data),
    .home_feed        (home_feed),
    .clip_budget      (clip_budget),
    .step_down        (step_down),
    .step_up          (step_up),
    .backoff_min      (backoff_min),
    .telemetry_copy   (telemetry_copy),
    .telemetry_enable (telemetry_enable),
    .tlm_take         (tlm_take),
    .bank_free        (bank_free),
    .backoff_gain     (backoff_gain),
    .tlm_valid        (tlm_valid),
    .tlm_word         (tlm_word)
  );

  // Start checking once the multiply stage has taken a count
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic [2:0]  beam;
    logic [2:0]  home;
    logic [15:0] count;
    logic [15:0] count_seen;
    logic [15:0] budget_seen;
    logic        select_expected;
    logic        zero_seen;
    logic        hold_seen;
    logic        over_seen;

    // Select the home feed's count of the closing bank, as the multiply stage does
    assign beam = {1'(lane), u_stats.update_beam};
    assign home = u_stats.bank_home_feed[u_stats.close_bank][3*beam +: 3];
    assign count = u_stats.clips[u_stats.close_bank][home];

    always_ff @(posedge clk) begin
      count_seen <= count;
      budget_seen <= u_stats.bank_clip_budget[u_stats.close_bank];
    end

    // Step on a count above the budget or of zero, and hold otherwise
    always_ff @(posedge clk) begin
      select_expected <= !rst && u_stats.multiply_valid[lane]
                         && (u_stats.multiply_over[lane] || count_seen == 16'd0);
    end

    always_comb begin
      if (started) begin
        assert (u_stats.multiply_over[lane] == (count_seen > budget_seen));
        assert (u_stats.select_valid[lane] == select_expected);
      end
    end

    // Reach a zero count, and a count of 0x1000 both within and above the budget
    always_ff @(posedge clk) begin
      zero_seen <= !rst && u_stats.multiply_valid[lane] && count_seen == 16'd0 && !u_stats.multiply_over[lane];
      hold_seen <= !rst && u_stats.multiply_valid[lane] && count_seen == 16'h1000 && !u_stats.multiply_over[lane];
      over_seen <= !rst && u_stats.multiply_valid[lane] && count_seen == 16'h1000 && u_stats.multiply_over[lane];
    end

    always_comb begin
      if (started) begin
        cover (zero_seen && u_stats.select_valid[lane]);
        cover (hold_seen && !u_stats.select_valid[lane]);
        cover (over_seen && u_stats.select_valid[lane]);
      end
    end
  end

endmodule
