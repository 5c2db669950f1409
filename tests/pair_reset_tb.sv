// Pass-through of a pair with the lower copy in reset

`timescale 1ns / 1ps

module pair_reset_tb;

  localparam realtime HALF_PERIOD = 0.34;
  localparam int CYCLES = 300;
  localparam int LOWER_RESET_START = 100;
  localparam int LOWER_RESET_CYCLES = 40;
  localparam int DEPTH = 4;

  logic         clk = 1'b0;
  logic         upper_rst_n;
  logic         lower_rst_n;
  logic [23:0]  north_tmg;
  logic [33:0]  north_tlm;
  logic [23:0]  abut_tmg;
  logic [33:0]  abut_tlm;
  logic [23:0]  south_tmg;
  logic [33:0]  south_tlm;
  logic [7:0]   upper_scan_out;
  logic [7:0]   lower_scan_out;
  logic         upper_out_valid;
  logic         lower_out_valid;
  logic         upper_out_sof;
  logic         lower_out_sof;
  logic [191:0] upper_out_data;
  logic [191:0] lower_out_data;

  hibiscus_prc u_upper (
    .clk       (clk),
    .rst_n     (upper_rst_n),
    .in_valid  (1'b0),
    .in_cfg    (1'b0),
    .in_sof    (1'b0),
    .in_data   (192'd0),
    .scan_en   (1'b0),
    .scan_in   (8'd0),
    .out_valid (upper_out_valid),
    .out_sof   (upper_out_sof),
    .out_data  (upper_out_data),
    .scan_out  (upper_scan_out),
    .north_tmg (north_tmg),
    .north_tlm (north_tlm),
    .south_tmg (abut_tmg),
    .south_tlm (abut_tlm)
  );

  hibiscus_prc u_lower (
    .clk       (clk),
    .rst_n     (lower_rst_n),
    .in_valid  (1'b0),
    .in_cfg    (1'b0),
    .in_sof    (1'b0),
    .in_data   (192'd0),
    .scan_en   (1'b0),
    .scan_in   (8'd0),
    .out_valid (lower_out_valid),
    .out_sof   (lower_out_sof),
    .out_data  (lower_out_data),
    .scan_out  (lower_scan_out),
    .north_tmg (abut_tmg),
    .north_tlm (abut_tlm),
    .south_tmg (south_tmg),
    .south_tlm (south_tlm)
  );

  always #(HALF_PERIOD) clk = ~clk;

  logic [23:0] sent_tmg [CYCLES];
  logic [33:0] sent_tlm [CYCLES];
  int errors = 0;
  int checked = 0;
  int reset_checked = 0;

  initial begin
    $display("pair_reset: lower copy in reset in cycles %0d to %0d, buses checked %0d cycles through",
             LOWER_RESET_START, LOWER_RESET_START + LOWER_RESET_CYCLES - 1, DEPTH);

    // Drive counts on the timing bus and a mix of valid and empty
    // telemetry words, and compare the lower south edge every cycle
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      if (cycle > 0)
        @(negedge clk);
      if (cycle >= DEPTH + 6) begin
        checked++;
        if (!lower_rst_n)
          reset_checked++;
        if (south_tmg !== sent_tmg[cycle - DEPTH] || south_tlm !== sent_tlm[cycle - DEPTH]) begin
          if (errors < 5)
            $display("pair_reset: cycle %0d south_tmg %h south_tlm %h, sent %h %h",
                     cycle, south_tmg, south_tlm, sent_tmg[cycle - DEPTH], sent_tlm[cycle - DEPTH]);
          errors++;
        end
      end
      upper_rst_n = cycle >= 4;
      lower_rst_n = cycle >= 4 && !(cycle >= LOWER_RESET_START && cycle < LOWER_RESET_START + LOWER_RESET_CYCLES);
      north_tmg = 24'(cycle * 3 + 1);
      north_tlm = {cycle % 4 != 3, 3'(cycle), 30'(cycle * 11)};
      sent_tmg[cycle] = north_tmg;
      sent_tlm[cycle] = north_tlm;
      if (cycle % 100 == 0)
        $display("pair_reset: cycle %0d", cycle);
    end

    // Report
    if (errors > 0 || reset_checked == 0)
      $error("pair_reset: FAIL, %0d of %0d cycles differ (%0d checked in reset)", errors, checked, reset_checked);
    else
      $display("pair_reset: PASS, %0d cycles forwarded unchanged, %0d of them with the lower copy in reset",
               checked, reset_checked);
    $finish;
  end

endmodule
