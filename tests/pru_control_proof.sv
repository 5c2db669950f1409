// PRU control against release 1.2's PRU

module pru_control_proof (
  input  logic         clk,
  input  logic         reset_request,
  input  logic         snap_load,
  input  logic         snap_pass,
  input  logic [1:0]   snap_slot,
  input  logic         snap_parity,
  input  logic         frame_start,
  input  logic         frame_parity,
  input  logic [1:0]   result_slot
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

  // Both units on the same inputs, with the data left unread

  logic release_noise_valid;
  logic release_noise_first;
  logic release_clip_valid;
  logic [2:0] release_clip_feed;
  logic release_clip_parity;
  logic present_noise_valid;
  logic present_noise_first;
  logic present_clip_valid;
  logic [2:0] present_clip_feed;
  logic present_clip_parity;

  hib_pru_release u_release (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .acc           ('0),
    .snap_load     (snap_load),
    .snap_pass     (snap_pass),
    .snap_slot     (snap_slot),
    .snap_parity   (snap_parity),
    .frame_start   (frame_start),
    .frame_parity  (frame_parity),
    .cfg_gain      ('0),
    .cfg_threshold ('0),
    .result_slot   (result_slot),
    .result_x      (),
    .noise         (),
    .noise_valid   (release_noise_valid),
    .noise_first   (release_noise_first),
    .clip_valid    (release_clip_valid),
    .clip_hit      (),
    .clip_feed     (release_clip_feed),
    .clip_parity   (release_clip_parity)
  );

  hib_pru u_present (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .acc           ('0),
    .snap_load     (snap_load),
    .snap_pass     (snap_pass),
    .snap_slot     (snap_slot),
    .snap_parity   (snap_parity),
    .frame_start   (frame_start),
    .frame_parity  (frame_parity),
    .cfg_gain      ('0),
    .cfg_threshold ('0),
    .result_slot   (result_slot),
    .result_x      (),
    .noise         (),
    .noise_valid   (present_noise_valid),
    .noise_first   (present_noise_first),
    .clip_valid    (present_clip_valid),
    .clip_hit      (),
    .clip_feed     (present_clip_feed),
    .clip_parity   (present_clip_parity)
  );

  // Compare the valids, the clock gate enables and the tags of valid items.
  // The tags have no reset, so they are compared only where valid.
  always_comb begin
    if (cycle != 2'd0) begin
      assert (u_present.valid == u_release.valid);
      assert (u_present.result_select == u_release.result_select);
      assert (u_present.u_snap_gate.enable == u_release.u_snap_gate.enable);
      assert (present_noise_valid == release_noise_valid);
      assert (present_clip_valid == release_clip_valid);
      if (u_release.select_valid) begin
        assert (u_present.select_tag == u_release.select_tag);
      end
      if (release_noise_valid) begin
        assert (present_noise_first == release_noise_first);
      end
      if (release_clip_valid) begin
        assert (present_clip_feed == release_clip_feed);
        assert (present_clip_parity == release_clip_parity);
      end
    end
  end

  for (genvar k = 1; k <= 13; k++) begin : g_stage
    always_comb begin
      if (cycle != 2'd0) begin
        assert (u_present.g_stage[k].u_gate.enable == u_release.g_stage[k].u_gate.enable);
        if (u_release.valid[k]) begin
          assert (u_present.tag[k] == u_release.tag[k]);
        end
      end
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_bank
    always_comb begin
      assert (u_present.g_bank[p].u_gate.enable == u_release.g_bank[p].u_gate.enable);
    end
  end

  for (genvar s = 0; s < 3; s++) begin : g_slot
    for (genvar f = 0; f < 8; f++) begin : g_feed
      always_comb begin
        if (cycle != 2'd0) begin
          assert (u_present.g_slot[s].g_feed[f].u_gate.enable == u_release.g_slot[s].g_feed[f].u_gate.enable);
        end
      end
    end
  end

endmodule
