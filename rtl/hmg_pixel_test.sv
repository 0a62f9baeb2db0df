module hmg_pixel_test (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        advance,
  input  logic        test_enable,
  input  logic        frame_token,
  input  logic [15:0] phase,
  input  logic [7:0]  modulation,
  input  logic [15:0] phase_north,
  input  logic [15:0] phase_south,
  input  logic [15:0] phase_west,
  input  logic [15:0] phase_east,
  input  logic [7:0]  cfg_mod_min,
  input  logic [15:0] cfg_lap_max,
  output logic [7:0]  weight,
  output logic        pass
);

  logic clk_pipe;

  // opens during reset
  hmg_clock_gate u_gate_pipe (
    .clk        (clk),
    .enable     (advance || !rst_n),
    .test_enable(test_enable),
    .clk_gated  (clk_pipe)
  );

  // frame token
  logic token4;
  logic token5;

  always_ff @(posedge clk_pipe or negedge rst_n) begin
    if (!rst_n) begin
      token4 <= 1'b0;
      token5 <= 1'b0;
    end else begin
      token4 <= frame_token;
      token5 <= token4;
    end
  end

  logic [7:0]  mod_min;
  logic [15:0] lap_max;

  always_ff @(posedge clk_pipe) begin
    if (frame_token) begin
      mod_min <= cfg_mod_min;
    end
    if (token5) begin
      lap_max <= cfg_lap_max;
    end
  end

  // neighbour sums
  logic [15:0] phase4;
  logic [7:0]  modulation4;
  logic [16:0] sum_vertical;
  logic [16:0] sum_horizontal;

  always_ff @(posedge clk_pipe) begin
    phase4 <= phase;
    modulation4 <= modulation;
    sum_vertical <= 17'(phase_north) + 17'(phase_south);
    sum_horizontal <= 17'(phase_west) + 17'(phase_east);
  end

  // residual and modulation test
  logic signed [18:0] residual;
  logic               modulation_ok5;
  logic [7:0]         modulation5;

  always_ff @(posedge clk_pipe) begin
    residual <= signed'({1'b0, phase4, 2'b00}) - signed'({2'b00, sum_vertical}) - signed'({2'b00, sum_horizontal});
    modulation_ok5 <= (modulation4 >= mod_min) && (modulation4 != 8'hff);
    modulation5 <= modulation4;
  end

  // magnitude and merge weight
  // A saturated modulation (255) never passes, so m + 1 always fits in eight bits.
  logic [17:0] magnitude;
  logic        modulation_ok6;

  always_ff @(posedge clk_pipe) begin
    magnitude <= residual[18] ? 18'(-residual) : residual[17:0];
    modulation_ok6 <= modulation_ok5;
    weight <= modulation5 + 8'd1;
  end

  // pass flag
  always_ff @(posedge clk_pipe) begin
    pass <= modulation_ok6 && (magnitude <= {2'b00, lap_max});
  end

endmodule
