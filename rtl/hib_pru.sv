// Projection and clip unit

module hib_pru (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [511:0] acc,
  input  logic         snap_load,
  input  logic         snap_pass,
  input  logic [1:0]   snap_slot,
  input  logic         snap_parity,
  input  logic         frame_start,
  input  logic         frame_parity,
  input  logic [127:0] cfg_gain,
  input  logic [127:0] cfg_threshold,
  input  logic [1:0]   result_slot,
  output logic [511:0] result_x,
  output logic [23:0]  noise,
  output logic         noise_valid,
  output logic         noise_first,
  output logic         clip_valid,
  output logic         clip_hit,
  output logic [2:0]   clip_feed,
  output logic         clip_parity
);

  localparam int STAGES = 13;

  typedef struct packed {
    logic       pass;
    logic [1:0] slot;
    logic       parity;
    logic [2:0] feed;
  } tag_t;

  // Frame banks of gain and threshold

  logic [15:0] gain_bank [2][8];
  logic [15:0] threshold_bank [2][8];

  for (genvar p = 0; p < 2; p++) begin : g_bank
    logic        bank_clk;
    logic [15:0] gain [8];
    logic [15:0] threshold [8];

    hib_clock_gate u_gate (
      .clk         (clk),
      .enable      ((frame_start && frame_parity == 1'(p)) || rst),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    // Clamp the gain to 1.0 as it is latched
    always_ff @(posedge bank_clk) begin
      for (int f = 0; f < 8; f++) begin
        gain[f] <= (cfg_gain[16*f +: 16] > 16'h8000) ? 16'h8000 : cfg_gain[16*f +: 16];
        threshold[f] <= cfg_threshold[16*f +: 16];
      end
    end

    for (genvar f = 0; f < 8; f++) begin : g_feed
      assign gain_bank[p][f] = gain[f];
      assign threshold_bank[p][f] = threshold[f];
    end
  end

  // Snapshot bank and feed select

  logic         snap_clk;
  logic [511:0] snapshot;
  tag_t         select_tag;
  logic         select_valid;

  hib_clock_gate u_snap_gate (
    .clk         (clk),
    .enable      (snap_load || rst),
    .test_enable (scan_en),
    .gated_clk   (snap_clk)
  );

  always_ff @(posedge snap_clk) begin
    snapshot <= acc;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      select_valid <= 1'b0;
    end else if (snap_load) begin
      select_valid <= 1'b1;
    end else if (select_tag.feed == 3'd7) begin
      select_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (snap_load) begin
      select_tag <= {snap_pass, snap_slot, snap_parity, 3'd0};
    end else if (select_valid) begin
      select_tag.feed <= select_tag.feed + 3'd1;
    end
  end

  // Stage valids and tags

  logic [STAGES:0] valid;
  tag_t            tag [STAGES+1];
  logic [STAGES:1] stage_clk;

  assign valid[0] = select_valid;
  assign tag[0] = select_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid[STAGES:1] <= '0;
    end else begin
      valid[STAGES:1] <= valid[STAGES-1:0];
    end
  end

  for (genvar k = 1; k <= STAGES; k++) begin : g_stage
    hib_clock_gate u_gate (
      .clk         (clk),
      .enable      (valid[k-1] || rst),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[k])
    );

    tag_t stage_tag;

    always_ff @(posedge stage_clk[k]) begin
      stage_tag <= tag[k-1];
    end

    assign tag[k] = stage_tag;
  end

  // x store, one entry per slot and feed

  logic [63:0] x_store [3][8];
  logic [31:0] x_i;
  logic [31:0] x_q;

  for (genvar s = 0; s < 3; s++) begin : g_slot
    for (genvar f = 0; f < 8; f++) begin : g_feed
      logic        entry_clk;
      logic [63:0] entry;

      hib_clock_gate u_gate (
        .clk         (clk),
        .enable      ((valid[3] && tag[3].slot == 2'(s) && tag[3].feed == 3'(f)) || rst),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry <= {x_q, x_i};
      end

      assign x_store[s][f] = entry;
    end
  end

  // Read ports of the x store; slot code 3 never occurs
  logic [63:0] prior_entry;
  logic [39:0] scale_entry;

  always_comb begin
    case (tag[0].slot)
      2'd1: prior_entry = x_store[1][tag[0].feed];
      2'd2: prior_entry = x_store[2][tag[0].feed];
      default: prior_entry = x_store[0][tag[0].feed];
    endcase
  end

  always_comb begin
    case (tag[9].slot)
      2'd1: scale_entry = {x_store[1][tag[9].feed][63:44], x_store[1][tag[9].feed][31:12]};
      2'd2: scale_entry = {x_store[2][tag[9].feed][63:44], x_store[2][tag[9].feed][31:12]};
      default: scale_entry = {x_store[0][tag[9].feed][63:44], x_store[0][tag[9].feed][31:12]};
    endcase
  end

  // Decode the result slot a cycle ahead, so the wide read is a plain AND-OR
  logic [2:0] result_select;

  always_ff @(posedge clk) begin
    result_select <= {result_slot == 2'd2, result_slot == 2'd1, result_slot == 2'd0};
  end

  for (genvar f = 0; f < 8; f++) begin : g_result
    assign result_x[64*f +: 64] = ({64{result_select[0]}} & x_store[0][f])
                                | ({64{result_select[1]}} & x_store[1][f])
                                | ({64{result_select[2]}} & x_store[2][f]);
  end

  // Stage 1: select the feed

  logic signed [31:0] z_i;
  logic signed [31:0] z_q;
  logic signed [31:0] prior_i;
  logic signed [31:0] prior_q;
  logic        [15:0] gain;

  always_ff @(posedge stage_clk[1]) begin
    z_i <= acc_part(snapshot, tag[0].feed, 0);
    z_q <= acc_part(snapshot, tag[0].feed, 1);
    prior_i <= prior_entry[31:0];
    prior_q <= prior_entry[63:32];
    gain <= tag[0].pass ? 16'h8000 : gain_bank[tag[0].parity][tag[0].feed];
  end

  function automatic logic [31:0] acc_part(logic [511:0] bank, logic [2:0] feed, int half);
    return bank[64*feed + 32*half +: 32];
  endfunction

  // Stage 2: products of z with the upper and lower gain byte

  logic [38:0] upper_i;
  logic [38:0] upper_q;
  logic [38:0] lower_i;
  logic [38:0] lower_q;

  // Pass 1 runs at a gain of 1.0 with the prior x as one more row, so the
  // product tree forms x0 + w1 and no choice sits behind it
  always_ff @(posedge stage_clk[2]) begin
    upper_i <= 39'(48'(z_i) * 48'(gain[15:8]));
    upper_q <= 39'(48'(z_q) * 48'(gain[15:8]));
    lower_i <= 39'((48'(z_i) * 48'(gain[7:0]) + (tag[1].pass ? {1'b0, prior_i, 15'd0} : 48'd0)) >> 8);
    lower_q <= 39'((48'(z_q) * 48'(gain[7:0]) + (tag[1].pass ? {1'b0, prior_q, 15'd0} : 48'd0)) >> 8);
  end

  // Stage 3: round the projection, select the threshold

  logic [15:0] threshold3;

  always_ff @(posedge stage_clk[3]) begin
    x_i <= 32'((upper_i + lower_i + 39'd64) >> 7);
    x_q <= 32'((upper_q + lower_q + 39'd64) >> 7);
    threshold3 <= threshold_bank[tag[2].parity][tag[2].feed];
  end

  // Stage 4: squares of a = x >> 12, and the clip limit A^2 / 16
  // Keep a^2 without bit 1, which is always 0, and without bit 39, since a^2 <= 2^38

  logic signed [19:0] a3_i;
  logic signed [19:0] a3_q;
  logic        [36:0] square_high_i;
  logic        [36:0] square_high_q;
  logic               square_low_i;
  logic               square_low_q;
  logic        [27:0] limit;

  assign a3_i = x_i[31:12];
  assign a3_q = x_q[31:12];

  always_ff @(posedge stage_clk[4]) begin
    square_high_i <= 37'((40'(a3_i) * 40'(a3_i)) >> 2);
    square_high_q <= 37'((40'(a3_q) * 40'(a3_q)) >> 2);
    square_low_i <= a3_i[0];
    square_low_q <= a3_q[0];
    limit <= 28'((32'(threshold3) * 32'(threshold3)) >> 4);
  end

  // Stage 5: magnitude and clip decision (16 m > A^2 is m > A^2 >> 4)

  logic        [38:0] square_i;
  logic        [38:0] square_q;
  logic        [39:0] magnitude;
  logic signed [41:0] clip_margin;
  logic               clip5;

  assign square_i = {square_high_i, 1'b0, square_low_i};
  assign square_q = {square_high_q, 1'b0, square_low_q};

  // Decide the clip on its own difference, apart from the sum that stage 6 reads
  assign clip_margin = 42'(limit) - 42'(square_i) - 42'(square_q);

  always_ff @(posedge stage_clk[5]) begin
    magnitude <= 40'(square_i) + 40'(square_q);
    clip5 <= clip_margin[41];
  end

  // Stage 6: normalise by an even shift

  logic [4:0]  half_shift;
  logic [15:0] top6;
  logic [4:0]  half_shift6;
  logic        clip6;

  always_comb begin
    half_shift = 5'd20;
    for (int k = 0; k < 20; k++) begin
      if (magnitude[2*k +: 2] != 2'b00) begin
        half_shift = 5'(19 - k);
      end
    end
  end

  always_ff @(posedge stage_clk[6]) begin
    top6 <= 16'((magnitude << {half_shift, 1'b0}) >> 24);
    half_shift6 <= half_shift;
    clip6 <= clip5;
  end

  // Stage 7: seed table, threshold again, and the low rows of t and q

  logic [15:0] seed;
  logic [15:0] seed_square;
  logic [15:0] threshold_entry;
  logic [15:0] y0;
  logic [15:0] y0_square;
  logic [15:0] top7;
  logic [15:0] threshold7;
  logic [21:0] t_low7;
  logic [21:0] q_low7;
  logic [4:0]  half_shift7;
  logic        clip7;

  hib_pru_seed u_seed (
    .idx  (top6[15:10]),
    .y0   (seed),
    .y0sq (seed_square)
  );

  assign threshold_entry = threshold_bank[tag[6].parity][tag[6].feed];

  always_ff @(posedge stage_clk[7]) begin
    y0 <= seed;
    y0_square <= seed_square;
    top7 <= top6;
    threshold7 <= threshold_entry;
    t_low7 <= top6[5:0] * seed_square;
    q_low7 <= threshold_entry * seed[5:0];
    half_shift7 <= half_shift6;
    clip7 <= clip6;
  end

  // Stage 8: Newton product t and q = A y0

  logic [29:0] t8;
  logic [15:0] q8;
  logic [4:0]  half_shift8;
  logic        clip8;

  // t stays below 2^30 and q below 2^31 for every table entry
  always_ff @(posedge stage_clk[8]) begin
    t8 <= 30'(32'({top7[15:6], 6'd0}) * 32'(y0_square) + 32'(t_low7));
    q8 <= 16'((32'(threshold7) * 32'({y0[15:6], 6'd0}) + 32'(q_low7)) >> 15);
    half_shift8 <= half_shift7;
    clip8 <= clip7;
  end

  // Stage 9: q u in two parts, with u = (3 x 2^29 - t) >> 14 = 3 x 2^15 - ceil(t / 2^14)

  logic [23:0] qu_high9;
  logic [23:0] qu_low9;
  logic [4:0]  half_shift9;
  logic        clip9;

  // Keep q u below bit 32 and without its last 8 bits, which no borrow of
  // the high part reaches
  always_ff @(posedge stage_clk[9]) begin
    qu_high9 <= q8 * t8[29:22];
    qu_low9 <= 24'((32'(q8) * 32'd98304 - 32'(q8) * 32'(t8[21:14]) - (t8[13:0] != 14'd0 ? 32'(q8) : 32'd0)) >> 8);
    half_shift9 <= half_shift8;
    clip9 <= clip8;
  end

  // Stage 10: K, and a again from the x store

  logic [15:0]        k10;
  logic signed [19:0] a10_i;
  logic signed [19:0] a10_q;
  logic [4:0]         half_shift10;
  logic               clip10;

  // K stays below 2^16 because one Newton step from the table never overshoots
  always_ff @(posedge stage_clk[10]) begin
    k10 <= 16'((qu_low9 - qu_high9) >> 8);
    a10_i <= scale_entry[19:0];
    a10_q <= scale_entry[39:20];
    half_shift10 <= half_shift9;
    clip10 <= clip9;
  end

  // Stage 11: a K with the upper and lower byte of K, and the shift of stage 12

  logic signed [27:0] scaled_high11_i;
  logic signed [27:0] scaled_high11_q;
  logic signed [27:0] scaled_low11_i;
  logic signed [27:0] scaled_low11_q;
  logic signed [19:0] a11_i;
  logic signed [19:0] a11_q;
  logic [4:0]         scale_shift11;
  logic               clip11;

  always_ff @(posedge stage_clk[11]) begin
    scaled_high11_i <= 28'(a10_i * $signed({1'b0, k10[15:8]}));
    scaled_high11_q <= 28'(a10_q * $signed({1'b0, k10[15:8]}));
    scaled_low11_i <= 28'(a10_i * $signed({1'b0, k10[7:0]}));
    scaled_low11_q <= 28'(a10_q * $signed({1'b0, k10[7:0]}));
    a11_i <= a10_i;
    a11_q <= a10_q;
    scale_shift11 <= 5'd21 - half_shift10;
    clip11 <= clip10;
  end

  // Stage 12: c = a K >> (21 - sh / 2)

  logic signed [35:0] scaled_i;
  logic signed [35:0] scaled_q;
  logic signed [16:0] c12_i;
  logic signed [16:0] c12_q;
  logic signed [19:0] a12_i;
  logic signed [19:0] a12_q;
  logic               clip12;

  assign scaled_i = (36'(scaled_high11_i) <<< 8) + 36'(scaled_low11_i);
  assign scaled_q = (36'(scaled_high11_q) <<< 8) + 36'(scaled_low11_q);

  // c stays within A / 4 in magnitude, so 17 bits hold it
  always_ff @(posedge stage_clk[12]) begin
    c12_i <= 17'(scaled_i >>> scale_shift11);
    c12_q <= 17'(scaled_q >>> scale_shift11);
    a12_i <= a11_i;
    a12_q <= a11_q;
    clip12 <= clip11;
  end

  // Stage 13: noise e = sat12((c - a + 2) >> 2), 0 if not clipped

  logic signed [18:0] quarter_i;
  logic signed [18:0] quarter_q;
  logic signed [11:0] e_i;
  logic signed [11:0] e_q;

  assign quarter_i = 19'((21'(c12_i) - 21'(a12_i) + 21'sd2) >>> 2);
  assign quarter_q = 19'((21'(c12_q) - 21'(a12_q) + 21'sd2) >>> 2);

  always_ff @(posedge stage_clk[13]) begin
    e_i <= clip12 ? saturate(quarter_i) : 12'sd0;
    e_q <= clip12 ? saturate(quarter_q) : 12'sd0;
  end

  function automatic logic signed [11:0] saturate(logic signed [18:0] value);
    if (value > 19'sd2047) begin
      return 12'sd2047;
    end else if (value < -19'sd2048) begin
      return -12'sd2048;
    end
    return value[11:0];
  endfunction

  // Outputs

  assign noise = {e_q, e_i};
  assign noise_valid = valid[STAGES];
  assign noise_first = (tag[STAGES].feed == 3'd0);

  assign clip_valid = valid[5];
  assign clip_hit = clip5;
  assign clip_feed = tag[5].feed;
  assign clip_parity = tag[5].parity;

endmodule
