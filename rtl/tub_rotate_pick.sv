// Round-robin pick over a request vector: the first request after the last one
// taken, or the lowest one when none lies above it. The bits above the last pick
// are kept in a register, so both searches start from flops.
module tub_rotate_pick #(
  parameter int WIDTH = 48
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] request,
  input  logic             take,
  output logic             found,
  output logic [5:0]       index,
  output logic [WIDTH-1:0] onehot
);

  logic [WIDTH-1:0] above_q;
  logic             upper_found;
  logic [5:0]       upper_index;
  logic [WIDTH-1:0] upper_onehot;
  logic [5:0]       lower_index;
  logic [WIDTH-1:0] lower_onehot;

  tub_find_first #(.WIDTH(WIDTH)) u_upper (
    .request (request & above_q),
    .found   (upper_found),
    .index   (upper_index),
    .onehot  (upper_onehot)
  );

  tub_find_first #(.WIDTH(WIDTH)) u_lower (
    .request (request),
    .found   (found),
    .index   (lower_index),
    .onehot  (lower_onehot)
  );

  assign index = upper_found ? upper_index : lower_index;
  assign onehot = upper_found ? upper_onehot : lower_onehot;

  // bits above the pick; a pick of the top bit wraps to all zeros
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above_q <= '0;
    end else if (take) begin
      above_q <= ~((onehot << 1) - WIDTH'(1));
    end
  end

endmodule
