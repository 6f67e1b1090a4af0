// Fixed delay of a few control bits; zero stages is a plain wire. With GATED
// set, the stages are clock gated while the line holds nothing and nothing
// enters it: a line of zeros that takes in zeros stays as it is.
module tub_delay_line #(
  parameter int STAGES = 1,
  parameter int WIDTH = 1,
  parameter bit GATED = 1'b1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  if (STAGES == 0) begin : g_wire
    assign data_out = data_in;
  end else begin : g_stages
    logic [STAGES-1:0][WIDTH-1:0] stage;
    logic                         stage_clk;

    if (GATED) begin : g_gate
      tub_clock_gate u_gate (
        .clk         (clk),
        .enable      ((|data_in) | (|stage) | ~rst_n),
        .test_enable (test_enable),
        .gated_clk   (stage_clk)
      );
    end else begin : g_free
      assign stage_clk = clk;
    end

    always_ff @(posedge stage_clk) begin
      if (!rst_n) begin
        stage <= '0;
      end else begin
        stage[0] <= data_in;
        for (int k = 1; k < STAGES; k++) begin
          stage[k] <= stage[k-1];
        end
      end
    end

    assign data_out = stage[STAGES-1];
  end

endmodule
