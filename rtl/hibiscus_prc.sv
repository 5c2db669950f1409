// hibiscus_prc precoder

module hibiscus_prc (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic         in_cfg,
  input  logic         in_sof,
  input  logic [191:0] in_data,
  input  logic         scan_en,
  // The layout flow stitches the scan chains from scan_in to scan_out.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         out_valid,
  output logic         out_sof,
  output logic [191:0] out_data,
  output logic [7:0]   scan_out,
  input  logic [23:0]  north_tmg,
  input  logic [33:0]  north_tlm,
  output logic [23:0]  south_tmg,
  output logic [33:0]  south_tlm
);

  localparam int LANES = 8;

  assign scan_out = 8'd0;

  // Reset pipeline
  logic        rst_west;
  logic [17:0] rst;

  hib_reset #(
    .REPLICAS (18)
  ) u_reset (
    .clk      (clk),
    .rst_n    (rst_n),
    .rst_west (rst_west),
    .rst      (rst)
  );

  // West input
  logic [191:0] cap_data;
  logic         cfg_beat;
  logic         vec_write;
  logic [6:0]   vec_addr;
  logic [3:0]   vec_set;
  logic         set_switch;
  logic         acc_valid;
  logic [6:0]   acc_addr;
  logic [3:0]   acc_set;
  logic         acc_parity;
  logic         acc_sof;
  logic         frame_start;
  logic         frame_parity;
  logic [3:0]   input_event;
  logic         active_valid;
  logic [3:0]   active_set;
  logic [3:0]   next_set;
  logic         next_selectable;
  logic [1:0]   bank_free;

  hib_input u_input (
    .clk             (clk),
    .rst             (rst[0]),
    .rst_west        (rst_west),
    .in_valid        (in_valid),
    .in_cfg          (in_cfg),
    .in_sof          (in_sof),
    .in_data         (in_data),
    .active_valid    (active_valid),
    .active_set      (active_set),
    .next_set        (next_set),
    .next_selectable (next_selectable),
    .bank_free       (bank_free),
    .cap_data        (cap_data),
    .cfg_beat        (cfg_beat),
    .vec_write       (vec_write),
    .vec_addr        (vec_addr),
    .vec_set         (vec_set),
    .set_switch      (set_switch),
    .acc_valid       (acc_valid),
    .acc_addr        (acc_addr),
    .acc_set         (acc_set),
    .acc_parity      (acc_parity),
    .acc_sof         (acc_sof),
    .frame_start     (frame_start),
    .frame_parity    (frame_parity),
    .input_event     (input_event)
  );

  // Configuration
  logic         cw_valid;
  logic [2:0]   cw_feed;
  logic [6:0]   cw_addr;
  logic [63:0]  cw_data;
  logic [2:0]   config_event;
  logic [127:0] cfg_gain;
  logic [127:0] cfg_threshold;
  logic [23:0]  home_feed;
  logic [15:0]  clip_budget;
  logic [15:0]  step_down;
  logic [15:0]  step_up;
  logic [15:0]  backoff_min;
  logic [2:0]   telemetry_copy;
  logic         telemetry_enable;

  hib_config u_config (
    .clk              (clk),
    .rst              (rst[1]),
    .scan_en          (scan_en),
    .cfg_beat         (cfg_beat),
    .cfg_head         (cap_data[191:178]),
    .cfg_body         (cap_data[63:0]),
    .vec_write        (vec_write),
    .vec_set          (vec_set),
    .set_switch       (set_switch),
    .active_valid     (active_valid),
    .active_set       (active_set),
    .next_set         (next_set),
    .next_selectable  (next_selectable),
    .cw_valid         (cw_valid),
    .cw_feed          (cw_feed),
    .cw_addr          (cw_addr),
    .cw_data          (cw_data),
    .config_event     (config_event),
    .cfg_gain         (cfg_gain),
    .cfg_threshold    (cfg_threshold),
    .home_feed        (home_feed),
    .clip_budget      (clip_budget),
    .step_down        (step_down),
    .step_up          (step_up),
    .backoff_min      (backoff_min),
    .telemetry_copy   (telemetry_copy),
    .telemetry_enable (telemetry_enable)
  );

  // Schedule
  logic       inbuf_read;
  logic [6:0] inbuf_addr;
  logic [2:0] grid_phase;
  logic       grid_odd;
  logic       window_pass0;
  logic       window_parity;
  logic       coef_read;
  logic [6:0] coef_addr;
  logic       snap_load;
  logic       snap_pass;
  logic [1:0] snap_slot;
  logic       snap_parity;
  logic       result_load;
  logic [1:0] result_slot;
  logic [6:0] result_addr;
  logic       result_sof;
  logic       result_parity;
  logic [4:0] result_wait;

  hib_sched u_sched (
    .clk           (clk),
    .rst           (rst[2]),
    .scan_en       (scan_en),
    .acc_valid     (acc_valid),
    .acc_addr      (acc_addr),
    .acc_set       (acc_set),
    .acc_parity    (acc_parity),
    .acc_sof       (acc_sof),
    .inbuf_read    (inbuf_read),
    .inbuf_addr    (inbuf_addr),
    .grid_phase    (grid_phase),
    .grid_odd      (grid_odd),
    .window_pass0  (window_pass0),
    .window_parity (window_parity),
    .coef_read     (coef_read),
    .coef_addr     (coef_addr),
    .snap_load     (snap_load),
    .snap_pass     (snap_pass),
    .snap_slot     (snap_slot),
    .snap_parity   (snap_parity),
    .result_load   (result_load),
    .result_slot   (result_slot),
    .result_addr   (result_addr),
    .result_sof    (result_sof),
    .result_parity (result_parity),
    .result_wait   (result_wait)
  );

  // Input buffer
  logic [191:0] vector;

  hib_inbuf u_inbuf (
    .clk        (clk),
    .rst        (rst[3]),
    .scan_en    (scan_en),
    .vec_write  (vec_write),
    .vec_addr   (vec_addr),
    .cap_data   (cap_data),
    .inbuf_read (inbuf_read),
    .inbuf_addr (inbuf_addr),
    .vector     (vector)
  );

  // Broadcast to the lanes
  logic [127:0]         backoff_gain;
  logic [23:0]          noise;
  logic                 noise_valid;
  logic                 noise_first;
  logic [24*LANES-1:0]  sample;
  logic                 sample_valid;
  logic                 sample_first;

  hib_bcast #(
    .LANES (LANES)
  ) u_bcast (
    .clk           (clk),
    .rst           (rst[4]),
    .scan_en       (scan_en),
    .vector        (vector),
    .grid_phase    (grid_phase),
    .window_pass0  (window_pass0),
    .window_parity (window_parity),
    .frame_start   (frame_start),
    .frame_parity  (frame_parity),
    .backoff_gain  (backoff_gain),
    .noise         (noise),
    .noise_valid   (noise_valid),
    .noise_first   (noise_first),
    .sample        (sample),
    .sample_valid  (sample_valid),
    .sample_first  (sample_first)
  );

  // Coefficient SRAMs
  logic [511:0] coef_word;
  logic         coef_ready;

  hib_coef u_coef (
    .clk        (clk),
    .rst        (rst[5]),
    .scan_en    (scan_en),
    .coef_read  (coef_read),
    .coef_addr  (coef_addr),
    .grid_odd   (grid_odd),
    .cw_valid   (cw_valid),
    .cw_feed    (cw_feed),
    .cw_addr    (cw_addr),
    .cw_data    (cw_data),
    .coef_word  (coef_word),
    .coef_ready (coef_ready)
  );

  // Lanes, one per feed
  logic [64*LANES-1:0] acc;

  for (genvar f = 0; f < LANES; f++) begin : g_lane
    hib_lane u_lane (
      .clk          (clk),
      .rst          (rst[10 + f]),
      .scan_en      (scan_en),
      .sample       (sample[24*f +: 24]),
      .sample_valid (sample_valid),
      .sample_first (sample_first),
      .coef_word    (coef_word[64*f +: 64]),
      .coef_ready   (coef_ready),
      .acc          (acc[64*f +: 64])
    );
  end

  // Projection and clip
  logic [511:0] result_x;
  logic         clip_valid;
  logic         clip_hit;
  logic [2:0]   clip_feed;
  logic         clip_parity;

  hib_pru u_pru (
    .clk           (clk),
    .rst           (rst[6]),
    .scan_en       (scan_en),
    .acc           (acc),
    .snap_load     (snap_load),
    .snap_pass     (snap_pass),
    .snap_slot     (snap_slot),
    .snap_parity   (snap_parity),
    .frame_start   (frame_start),
    .frame_parity  (frame_parity),
    .cfg_gain      (cfg_gain),
    .cfg_threshold (cfg_threshold),
    .result_slot   (result_slot),
    .result_x      (result_x),
    .noise         (noise),
    .noise_valid   (noise_valid),
    .noise_first   (noise_first),
    .clip_valid    (clip_valid),
    .clip_hit      (clip_hit),
    .clip_feed     (clip_feed),
    .clip_parity   (clip_parity)
  );

  // Output buffer and east registers
  logic out_parity;

  hib_outbuf u_outbuf (
    .clk           (clk),
    .rst           (rst[7]),
    .scan_en       (scan_en),
    .acc           (acc),
    .result_x      (result_x),
    .result_load   (result_load),
    .result_addr   (result_addr),
    .result_sof    (result_sof),
    .result_parity (result_parity),
    .result_wait   (result_wait),
    .out_valid     (out_valid),
    .out_sof       (out_sof),
    .out_data      (out_data),
    .out_parity    (out_parity)
  );

  // Statistics and telemetry
  logic        tlm_valid;
  logic        tlm_take;
  logic [33:0] tlm_word;

  hib_stats u_stats (
    .clk              (clk),
    .rst              (rst[8]),
    .scan_en          (scan_en),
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

  // North-south buses
  hib_passthru u_passthru (
    .clk       (clk),
    .rst       (rst[9]),
    .rst_west  (rst_west),
    .north_tmg (north_tmg),
    .north_tlm (north_tlm),
    .tlm_valid (tlm_valid),
    .tlm_word  (tlm_word),
    .tlm_take  (tlm_take),
    .south_tmg (south_tmg),
    .south_tlm (south_tlm)
  );

endmodule
