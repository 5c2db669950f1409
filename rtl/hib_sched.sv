// Window grid and pass scheduler

module hib_sched (
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,
  input  logic       acc_valid,
  input  logic [6:0] acc_addr,
  input  logic [3:0] acc_set,
  input  logic       acc_parity,
  input  logic       acc_sof,
  output logic       inbuf_read,
  output logic [6:0] inbuf_addr,
  output logic [2:0] grid_phase,
  output logic       grid_odd,
  output logic       window_pass0,
  output logic       window_parity,
  output logic       coef_read,
  output logic [6:0] coef_addr,
  output logic       snap_load,
  output logic       snap_pass,
  output logic [1:0] snap_slot,
  output logic       snap_parity,
  output logic       result_load,
  output logic [1:0] result_slot,
  output logic [6:0] result_addr,
  output logic       result_sof,
  output logic       result_parity,
  output logic [4:0] result_wait
);

  // Grid: phase 0 starts a window, and the window is decided in phase 4 before it

  logic [2:0] phase;
  logic [1:0] decide_slot;
  logic       decide;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 3'd0;
    end else begin
      phase <= phase + 3'd1;
    end
  end

  assign decide = (phase == 3'd4);
  assign grid_phase = phase;
  assign grid_odd = phase[0];

  // Tags that a vector carries through its passes

  typedef struct packed {
    logic [6:0] addr;
    logic [3:0] set;
    logic       parity;
    logic       sof;
    logic [4:0] delay;
  } vector_tag_t;

  logic        pending_valid;
  vector_tag_t pending;
  vector_tag_t arriving;
  logic [1:0]  remaining [3];
  vector_tag_t slot_tag [3];
  logic [1:0]  decide_remaining;
  logic        slot_free;
  logic        take;
  logic        tag_clk;

  // Vector waiting for a window, at most one at a time

  assign arriving = acc_valid ? {acc_addr, acc_set, acc_parity, acc_sof, 5'd0} : pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= (acc_valid || pending_valid) && !take;
    end
  end

  // Count the wait from 1 in the cycle after acceptance
  always_ff @(posedge clk) begin
    if (acc_valid || pending_valid) begin
      pending <= arriving;
      pending.delay <= arriving.delay + 5'd1;
    end
  end

  // Slots: passes still to run, and the tags of the vector in the slot

  assign decide_remaining = pick_remaining(remaining, decide_slot);
  assign slot_free = (decide_remaining == 2'd0);
  assign take = decide && slot_free && (acc_valid || pending_valid);

  assign inbuf_read = take;
  assign inbuf_addr = arriving.addr;

  always_ff @(posedge clk) begin
    if (rst) begin
      decide_slot <= 2'd0;
      for (int s = 0; s < 3; s++) begin
        remaining[s] <= 2'd0;
      end
    end else if (decide) begin
      decide_slot <= (decide_slot == 2'd2) ? 2'd0 : decide_slot + 2'd1;
      for (int s = 0; s < 3; s++) begin
        if (decide_slot == 2'(s)) begin
          remaining[s] <= slot_free ? {take, 1'b0} : decide_remaining - 2'd1;
        end
      end
    end
  end

  // Gate the slot tags' clock
  hib_clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (take || rst),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    for (int s = 0; s < 3; s++) begin
      if (take && decide_slot == 2'(s)) begin
        slot_tag[s] <= arriving;
      end
    end
  end

  // Slot codes are 0 to 2
  function automatic logic [1:0] pick_remaining(logic [1:0] counts [3], logic [1:0] slot);
    case (slot)
      2'd1: return counts[1];
      2'd2: return counts[2];
      default: return counts[0];
    endcase
  endfunction

  function automatic vector_tag_t pick_tag(vector_tag_t tags [3], logic [1:0] slot);
    case (slot)
      2'd1: return tags[1];
      2'd2: return tags[2];
      default: return tags[0];
    endcase
  endfunction

  // Window of the lanes, held from phase 5 to phase 4, and a copy 8 cycles later

  logic       window_valid;
  logic [1:0] window_pass;
  logic [1:0] window_slot;
  logic       later_valid;
  logic [1:0] later_pass;
  logic [1:0] later_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      window_valid <= 1'b0;
      later_valid <= 1'b0;
    end else if (decide) begin
      window_valid <= !slot_free || take;
      later_valid <= window_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (decide) begin
      window_pass <= slot_free ? 2'd0 : 2'd3 - decide_remaining;
      window_slot <= decide_slot;
      later_pass <= window_pass;
      later_slot <= window_slot;
    end
  end

  vector_tag_t window_tag;
  vector_tag_t later_tag;

  assign window_tag = pick_tag(slot_tag, window_slot);
  assign later_tag = pick_tag(slot_tag, later_slot);

  assign window_pass0 = window_valid && window_pass == 2'd0;
  assign window_parity = window_tag.parity;

  // Coefficient reads in phases 6, 0, 2 and 4, pair 0 to 3

  assign coef_read = window_valid && !phase[0];
  assign coef_addr = {window_tag.set, window_pass != 2'd0, phase[2:1] + 2'd1};

  // Accumulators are final in phase 1: passes 0 and 1 go to the PRU, pass 2 to the output

  // Give the result slot from phase 0 on, because the x store decodes it a cycle ahead
  always_ff @(posedge clk) begin
    if (phase == 3'd7) begin
      result_slot <= later_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      snap_load <= 1'b0;
      result_load <= 1'b0;
    end else begin
      snap_load <= later_valid && phase == 3'd0 && later_pass != 2'd2;
      result_load <= later_valid && phase == 3'd0 && later_pass == 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (later_valid && phase == 3'd0) begin
      snap_pass <= later_pass[0];
      snap_slot <= later_slot;
      snap_parity <= later_tag.parity;
      result_addr <= later_tag.addr;
      result_sof <= later_tag.sof;
      result_parity <= later_tag.parity;
      result_wait <= later_tag.delay;
    end
  end

endmodule
