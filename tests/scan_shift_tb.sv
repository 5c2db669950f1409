// Scan shift through every chain

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam realtime HALF_PERIOD = 5.0;
  localparam int WALK = 97;

  logic         clk = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic         out_valid;
  logic         out_sof;
  logic [191:0] out_data;
  logic [23:0]  south_tmg;
  logic [33:0]  south_tlm;

  hibiscus_prc dut (
    .clk       (clk),
    .rst_n     (1'b0),
    .in_valid  (1'b0),
    .in_cfg    (1'b0),
    .in_sof    (1'b0),
    .in_data   (192'd0),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .out_valid (out_valid),
    .out_sof   (out_sof),
    .out_data  (out_data),
    .scan_out  (scan_out),
    .north_tmg (24'd0),
    .north_tlm (34'd0),
    .south_tmg (south_tmg),
    .south_tlm (south_tlm)
  );

  always #(HALF_PERIOD) clk = ~clk;

  int length [CHAINS];
  int errors [CHAINS];
  int checked [CHAINS];

  // Give a chain's pattern bit: a walking one, then alternating bits, then
  // a mixed stretch, each shifted by the chain number
  function automatic logic pattern(int chain, int index, int length);
    int place = index + chain;
    if (index < length)
      return place % WALK == 0;
    if (index < length + 64)
      return place[0];
    return place[2] ^ place[5] ^ place[7] ^ (place % 3 == 0);
  endfunction

  initial begin
    int longest;
    int total;
    int failed;
    logic expected;

    longest = 0;
    failed = 0;

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] <= 0)
        $fatal(1, "scan_shift: FAIL, no length for chain %0d", chain);
      longest = length[chain] > longest ? length[chain] : longest;
    end
    total = 2 * longest + 200;
    $display("scan_shift: %0d chains, longest %0d flops, %0d shift cycles of 10 ns", CHAINS, longest, total);

    // Drive a bit in the middle of each cycle; from the chain's length on,
    // scan_out gives the bit of that many cycles before, inverted by each QN
    for (int edges = 0; edges <= total; edges++) begin
      if (edges > 0)
        @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edges >= length[chain]) begin
          expected = pattern(chain, edges - length[chain], length[chain]) ^ length[chain][0];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 4)
              $display("scan_shift: chain %0d after %0d edges: scan_out %b, expected %b",
                       chain, edges, scan_out[chain], expected);
            errors[chain]++;
          end
        end
        scan_in[chain] = pattern(chain, edges, length[chain]);
      end
      if (edges % 1000 == 0)
        $display("scan_shift: %0d edges", edges);
    end

    // Report
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: chain %0d, %0d flops, %0d bits checked, %0d wrong",
               chain, length[chain], checked[chain], errors[chain]);
      if (errors[chain] > 0)
        failed++;
    end
    if (failed > 0)
      $error("scan_shift: FAIL, %0d of %0d chains", failed, CHAINS);
    else
      $display("scan_shift: PASS, %0d chains, every bit through", CHAINS);
    $finish;
  end

endmodule
