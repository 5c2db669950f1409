// Four-state reset check

`timescale 1ns / 1ps

module fourstate_tb;

  localparam realtime HALF_PERIOD = 0.34;
  localparam int RESET_START = 2;
  localparam int CYCLES = 400;

  logic         clk = 1'b0;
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

  always #(HALF_PERIOD) clk = ~clk;

  int reset_cycles = 4;
  int unknown_valid = 0;
  int unknown_sof = 0;
  int unknown_slot = 0;
  int idle_data = 0;
  int first_bad = -1;

  // Drive the inputs of one cycle
  task automatic drive(int cycle);
    rst_n = !(cycle >= RESET_START && cycle < RESET_START + reset_cycles);
    in_cfg = 1'b0;
    in_sof = cycle % 48 == 20;
    in_data = {8{24'h5A5_A5A ^ 24'(cycle)}};
    in_valid = cycle >= RESET_START + reset_cycles + 3 && cycle % 24 == 20;
    scan_en = 1'b0;
    scan_in = 8'h00;
    north_tmg = 24'(cycle * 7);
    north_tlm = {cycle % 3 == 0, 33'(cycle * 5)};
  endtask

  // Check the control outputs of one cycle
  task automatic check(int cycle);
    logic bad = 1'b0;
    if ($isunknown(out_valid)) begin
      unknown_valid++;
      bad = 1'b1;
    end
    if ($isunknown(out_sof)) begin
      unknown_sof++;
      bad = 1'b1;
    end
    if ($isunknown(south_tlm[33])) begin
      unknown_slot++;
      bad = 1'b1;
    end
    if (out_valid === 1'b0 && (out_data !== '0 || out_sof !== 1'b0)) begin
      idle_data++;
      bad = 1'b1;
    end
    if (bad && first_bad < 0) begin
      first_bad = cycle;
      $display("fourstate: cycle %0d out_valid %b out_sof %b south_tlm[33] %b out_data %h",
               cycle, out_valid, out_sof, south_tlm[33], out_data);
    end
  endtask

  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    $display("fourstate: rst_n low in cycles %0d to %0d, checks from cycle %0d to %0d",
             RESET_START, RESET_START + reset_cycles - 1, RESET_START + 4, CYCLES - 1);

    // Run cycle by cycle, sampling the outputs in the middle of each
    drive(0);
    for (int cycle = 1; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle >= RESET_START + 4)
        check(cycle);
      drive(cycle);
      if (cycle % 100 == 0)
        $display("fourstate: cycle %0d", cycle);
    end

    // Report
    $display("fourstate: unknown out_valid %0d, out_sof %0d, south_tlm[33] %0d, idle out_data not 0 %0d",
             unknown_valid, unknown_sof, unknown_slot, idle_data);
    if (first_bad >= 0) begin
      $error("fourstate: FAIL, first bad cycle %0d (reset cycle r + %0d)", first_bad, first_bad - RESET_START);
    end else begin
      $display("fourstate: PASS, %0d cycles known from r + 4", CYCLES - RESET_START - 4);
    end
    $finish;
  end

endmodule
