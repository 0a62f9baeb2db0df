module hmg_divide (
  input  logic        clk,
  input  logic        advance,
  input  logic        test_enable,
  input  logic [24:0] numerator,
  input  logic [8:0]  denominator,
  output logic [15:0] quotient
);

  localparam int STAGES = 8;

  logic clk_pipe;

  hmg_clock_gate u_gate_pipe (
    .clk        (clk),
    .enable     (advance),
    .test_enable(test_enable),
    .clk_gated  (clk_pipe)
  );

  // one restoring step: remainder and quotient bit
  function automatic logic [9:0] divide_step(input logic [8:0] remainder, input logic next_bit, input logic [8:0] divisor);
    logic [9:0] trial;
    trial = {remainder, next_bit};
    if (trial >= {1'b0, divisor}) begin
      divide_step = {9'(trial - {1'b0, divisor}), 1'b1};
    end else begin
      divide_step = {trial[8:0], 1'b0};
    end
  endfunction

  // The quotient is below 65536 because it lies between the two offset
  // heights, so the top nine numerator bits already form a valid remainder.
  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    logic [8:0]  remainder_in;
    logic [15:0] shift_in;
    logic [8:0]  divisor_in;
    logic [9:0]  step_high;
    logic [9:0]  step_low;
    logic [15:0] shift;

    if (s == 0) begin : g_first
      assign remainder_in = numerator[24:16];
      assign shift_in = numerator[15:0];
      assign divisor_in = denominator;
    end else begin : g_next
      assign remainder_in = g_stage[s-1].g_keep.remainder;
      assign shift_in = g_stage[s-1].shift;
      assign divisor_in = g_stage[s-1].g_keep.divisor;
    end

    assign step_high = divide_step(remainder_in, shift_in[15], divisor_in);
    assign step_low = divide_step(step_high[9:1], shift_in[14], divisor_in);

    always_ff @(posedge clk_pipe) begin
      shift <= {shift_in[13:0], step_high[0], step_low[0]};
    end

    if (s < STAGES - 1) begin : g_keep
      logic [8:0] remainder;
      logic [8:0] divisor;

      always_ff @(posedge clk_pipe) begin
        remainder <= step_low[9:1];
        divisor <= divisor_in;
      end
    end
  end

  assign quotient = g_stage[STAGES-1].shift;

endmodule
