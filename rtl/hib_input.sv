// West input and vector acceptance

module hib_input (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_west,
  input  logic         in_valid,
  input  logic         in_cfg,
  input  logic         in_sof,
  input  logic [191:0] in_data,
  input  logic         active_valid,
  input  logic [3:0]   active_set,
  input  logic [3:0]   next_set,
  input  logic         next_selectable,
  input  logic [1:0]   bank_free,
  output logic [191:0] cap_data,
  output logic         cfg_beat,
  output logic         vec_write,
  output logic [6:0]   vec_addr,
  output logic [3:0]   vec_set,
  output logic         set_switch,
  output logic         acc_valid,
  output logic [6:0]   acc_addr,
  output logic [3:0]   acc_set,
  output logic         acc_parity,
  output logic         acc_sof,
  output logic         frame_start,
  output logic         frame_parity,
  output logic [3:0]   input_event
);

  localparam int SPACING = 24;

  logic       cap_valid;
  logic       cap_cfg;
  logic       cap_sof;
  logic       blocked;
  logic       vec_beat;
  logic       spacing_ok;
  logic       startable;
  logic       start_try;
  logic       start;
  logic       current_parity;
  logic [4:0] spacing_wait;

  // Capture the west pins
  always_ff @(posedge clk)
    if (rst)
      cap_valid <= 1'b0;
    else
      cap_valid <= in_valid;

  always_ff @(posedge clk) begin
    cap_cfg <= in_cfg;
    cap_sof <= in_sof;
    cap_data <= in_data;
  end

  // Ignore beats while the pin reset is still on its way to the units
  assign blocked = rst_west || rst;
  assign cfg_beat = cap_valid && cap_cfg && !blocked;
  assign vec_beat = cap_valid && !cap_cfg && !blocked;

  // Judge the vector beat in the order of the drop rules
  assign spacing_ok = spacing_wait == 5'd0;
  assign startable = cap_sof && next_selectable;
  assign vec_write = vec_beat && spacing_ok && (active_valid || startable);
  assign start_try = vec_write && cap_sof;
  assign start = start_try && bank_free[!current_parity];
  assign set_switch = start && next_selectable;
  assign vec_set = set_switch ? next_set : active_set;

  // Count the cycles to the next allowed vector
  always_ff @(posedge clk)
    if (rst)
      spacing_wait <= 5'd0;
    else if (vec_write)
      spacing_wait <= 5'(SPACING - 1);
    else if (!spacing_ok)
      spacing_wait <= spacing_wait - 5'd1;

  // Number the accepted vectors for the input buffer
  always_ff @(posedge clk)
    if (rst)
      vec_addr <= 7'd0;
    else if (vec_write)
      vec_addr <= vec_addr + 7'd1;

  // Track the parity of the current frame, starting from the prologue frame
  always_ff @(posedge clk)
    if (rst)
      current_parity <= 1'b1;
    else if (start)
      current_parity <= !current_parity;

  // Register the accepted vector and the frame start
  always_ff @(posedge clk)
    if (rst) begin
      acc_valid <= 1'b0;
      frame_start <= 1'b0;
      input_event <= 4'd0;
    end else begin
      acc_valid <= vec_write;
      frame_start <= start;
      input_event[0] <= vec_beat && !spacing_ok;
      input_event[1] <= vec_beat && spacing_ok && !active_valid && !startable;
      input_event[2] <= start && !next_selectable;
      input_event[3] <= start_try && !bank_free[!current_parity];
    end

  always_ff @(posedge clk) begin
    acc_addr <= vec_addr;
    acc_set <= vec_set;
    acc_parity <= current_parity ^ start;
    acc_sof <= start;
    frame_parity <= !current_parity;
  end

endmodule
