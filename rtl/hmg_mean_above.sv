module hmg_mean_above (
  input  logic        clk,
  input  logic        advance,
  input  logic        test_enable,
  input  logic [15:0] height_west,
  input  logic [15:0] height_centre,
  input  logic [15:0] height_east,
  output logic [15:0] mean,
  output logic        mean_present
);

  localparam logic [15:0] NONE = hmg_pkg::NO_HEIGHT;

  logic clk_pipe;

  hmg_clock_gate u_gate_pipe (
    .clk        (clk),
    .enable     (advance),
    .test_enable(test_enable),
    .clk_gated  (clk_pipe)
  );

  // one step of division by three, remainder 0 to 2
  function automatic logic [2:0] third_step(input logic [1:0] remainder, input logic next_bit);
    logic [2:0] trial;
    trial = {remainder, next_bit};
    if (trial >= 3'd3) begin
      third_step = {2'(trial - 3'd3), 1'b1};
    end else begin
      third_step = {trial[1:0], 1'b0};
    end
  endfunction

  // heights above
  logic [2:0][15:0] above;

  always_ff @(posedge clk_pipe) begin
    above <= {height_east, height_centre, height_west};
  end

  // count and sum of the present heights
  logic [2:0]         present;
  logic signed [17:0] partial;
  logic signed [17:0] sum;
  logic [1:0]         count;

  for (genvar k = 0; k < 3; k++) begin : g_present
    assign present[k] = above[k] != NONE;
  end

  assign partial = (present[0] ? 18'(signed'(above[0])) : 18'sd0) + (present[1] ? 18'(signed'(above[1])) : 18'sd0) + (present[2] ? 18'(signed'(above[2])) : 18'sd0);

  always_ff @(posedge clk_pipe) begin
    sum <= partial;
    count <= 2'(present[0]) + 2'(present[1]) + 2'(present[2]);
  end

  // floor(sum / 3) over three stages, six bits each
  // The sum is offset by 3 x 32768 so that the long division works on a
  // positive number, and the quotient then carries an offset of 32768.
  logic [17:0] dividend;

  assign dividend = 18'(sum) + 18'd98304;

  for (genvar s = 0; s < 3; s++) begin : g_third
    logic [1:0]         remainder_in;
    logic [17:0]        shift_in;
    logic [5:0][2:0]    step;
    logic [17:0]        shift;
    logic signed [17:0] sum_kept;
    logic [1:0]         count_kept;

    if (s == 0) begin : g_first
      assign remainder_in = 2'd0;
      assign shift_in = dividend;
    end else begin : g_next
      assign remainder_in = g_third[s-1].g_keep.remainder;
      assign shift_in = g_third[s-1].shift;
    end

    for (genvar b = 0; b < 6; b++) begin : g_bit
      if (b == 0) begin : g_head
        assign step[b] = third_step(remainder_in, shift_in[17]);
      end else begin : g_tail
        assign step[b] = third_step(step[b-1][2:1], shift_in[17-b]);
      end
    end

    if (s < 2) begin : g_keep
      logic [1:0] remainder;

      always_ff @(posedge clk_pipe) begin
        remainder <= step[5][2:1];
      end
    end

    always_ff @(posedge clk_pipe) begin
      shift <= {shift_in[11:0], step[0][0], step[1][0], step[2][0], step[3][0], step[4][0], step[5][0]};
    end

    if (s == 0) begin : g_keep_first
      always_ff @(posedge clk_pipe) begin
        sum_kept <= sum;
        count_kept <= count;
      end
    end else begin : g_keep_next
      always_ff @(posedge clk_pipe) begin
        sum_kept <= g_third[s-1].sum_kept;
        count_kept <= g_third[s-1].count_kept;
      end
    end
  end

  // mean by count
  logic [17:0]        third;
  logic signed [17:0] sum_final;
  logic [1:0]         count_final;

  assign third = g_third[2].shift;
  assign sum_final = g_third[2].sum_kept;
  assign count_final = g_third[2].count_kept;

  always_ff @(posedge clk_pipe) begin
    case (count_final)
      2'd3: mean <= third[15:0] ^ 16'h8000;
      2'd2: mean <= sum_final[16:1];
      default: mean <= sum_final[15:0];
    endcase
    mean_present <= count_final != 2'd0;
  end

endmodule
