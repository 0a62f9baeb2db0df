module hmg_merge (
  input  logic               clk,
  input  logic               advance,
  input  logic               test_enable,
  input  logic               frame_token,
  input  logic signed [15:0] height0,
  input  logic signed [15:0] height1,
  input  logic [7:0]         weight0,
  input  logic [7:0]         weight1,
  input  logic               pass0,
  input  logic               pass1,
  input  logic [15:0]        cfg_dis_max,
  output logic [24:0]        numerator,
  output logic [8:0]         denominator,
  output logic [1:0]         status
);

  logic clk_pipe;

  hmg_clock_gate u_gate_pipe (
    .clk        (clk),
    .enable     (advance),
    .test_enable(test_enable),
    .clk_gated  (clk_pipe)
  );

  // products of weights and offset heights
  logic [15:0] offset0;
  logic [15:0] offset1;

  assign offset0 = height0 ^ 16'h8000;
  assign offset1 = height1 ^ 16'h8000;

  logic [23:0]        product0;
  logic [23:0]        product1;
  logic [7:0]         weight0_b;
  logic [7:0]         weight1_b;
  logic signed [16:0] difference;

  always_ff @(posedge clk_pipe) begin
    product0 <= weight0 * offset0;
    product1 <= weight1 * offset1;
    weight0_b <= weight0;
    weight1_b <= weight1;
    difference <= 17'(height0) - 17'(height1);
  end

  logic [15:0] dis_max;

  always_ff @(posedge clk_pipe) begin
    if (frame_token) begin
      dis_max <= cfg_dis_max;
    end
  end

  // numerator, denominator and status
  logic [16:0] distance;
  logic        disagree;

  assign distance = difference[16] ? 17'(-difference) : difference;
  assign disagree = distance > {1'b0, dis_max};

  always_ff @(posedge clk_pipe) begin
    numerator <= (pass0 ? 25'(product0) : 25'd0) + (pass1 ? 25'(product1) : 25'd0);
    denominator <= (pass0 ? 9'(weight0_b) : 9'd0) + (pass1 ? 9'(weight1_b) : 9'd0);
    if (pass0 && pass1) begin
      status <= disagree ? hmg_pkg::STATUS_DISAGREE : hmg_pkg::STATUS_MERGED;
    end else if (pass0 || pass1) begin
      status <= hmg_pkg::STATUS_SINGLE;
    end else begin
      status <= hmg_pkg::STATUS_FILLED;
    end
  end

endmodule
