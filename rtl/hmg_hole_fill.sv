module hmg_hole_fill (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        advance,
  input  logic        test_enable,
  input  logic        centre_valid,
  input  logic        centre_first_column,
  input  logic [1:0]  status,
  input  logic [15:0] quotient,
  input  logic [15:0] mean,
  input  logic        mean_present,
  output logic [15:0] fill_height,
  output logic        hgt_valid,
  output logic [17:0] hgt_data
);

  localparam logic [15:0] NONE = hmg_pkg::NO_HEIGHT;

  logic clk_pipe;

  // opens during reset
  hmg_clock_gate u_gate_pipe (
    .clk        (clk),
    .enable     (advance || !rst_n),
    .test_enable(test_enable),
    .clk_gated  (clk_pipe)
  );

  // The left result comes straight from the output register, so the
  // compare, select and average below are the recursion's whole cycle.
  logic [15:0] left;
  logic        left_present;
  logic [16:0] average;

  assign left = hgt_data[15:0];
  assign left_present = !centre_first_column && (left != NONE);
  assign average = 17'(signed'(left)) + 17'(signed'(mean));

  always_comb begin
    if (status != hmg_pkg::STATUS_FILLED) begin
      fill_height = quotient ^ 16'h8000;
    end else if (left_present && mean_present) begin
      fill_height = average[16:1];
    end else if (left_present) begin
      fill_height = left;
    end else if (mean_present) begin
      fill_height = mean;
    end else begin
      fill_height = NONE;
    end
  end

  // output register
  // It loads real pixels only, so the port never shows pipeline contents
  // from before the reset, and the left result is still the previous pixel.
  always_ff @(posedge clk_pipe or negedge rst_n) begin
    if (!rst_n) begin
      hgt_data <= '0;
    end else if (centre_valid) begin
      hgt_data <= {status, fill_height};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hgt_valid <= 1'b0;
    end else begin
      hgt_valid <= advance && centre_valid;
    end
  end

endmodule
