// Reset pipeline

module hib_reset #(
  parameter int BRANCHES = 4,
  parameter int REPLICAS = 18
) (
  input  logic                clk,
  input  logic                rst_n,
  output logic                rst_west,
  output logic [REPLICAS-1:0] rst
);

  logic [BRANCHES-1:0] rst_branch;

  // Register the pin at the west edge
  always_ff @(posedge clk)
    rst_west <= !rst_n;

  // Fan out over two levels of replicas
  always_ff @(posedge clk)
    rst_branch <= {BRANCHES{rst_west}};

  always_ff @(posedge clk)
    for (int i = 0; i < REPLICAS; i++)
      rst[i] <= rst_branch[i % BRANCHES];

endmodule
