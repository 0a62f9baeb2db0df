module hmg_window (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             advance,
  input  logic             test_enable,
  input  logic [1:0][15:0] phase_above,
  input  logic [47:0]      record_mid,
  input  logic [1:0][15:0] phase_below,
  input  logic [15:0]      height_above,
  input  logic             mid_valid,
  input  logic             mid_top,
  input  logic             mid_bottom,
  input  logic [8:0]       mid_column,
  output logic [1:0][15:0] phase,
  output logic [1:0][7:0]  modulation,
  output logic [1:0][15:0] phase_north,
  output logic [1:0][15:0] phase_south,
  output logic [1:0][15:0] phase_west,
  output logic [1:0][15:0] phase_east,
  output logic [15:0]      height_west,
  output logic [15:0]      height_centre,
  output logic [15:0]      height_east,
  output logic             centre_valid,
  output logic             centre_first_column,
  output logic             frame_token,
  output logic [47:0]      record_above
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

  // three columns: east is the newest
  logic [1:0][15:0] east_north;
  logic [47:0]      east_mid;
  logic [1:0][15:0] east_south;
  logic [15:0]      east_height;
  logic             east_first_column;
  logic             east_last_column;
  logic [1:0][15:0] centre_north;
  logic [47:0]      centre_mid;
  logic [1:0][15:0] centre_south;
  logic [15:0]      centre_height;
  logic             first_column;
  logic             last_column;
  logic [1:0][15:0] west_phase;
  logic [15:0]      west_height;

  always_ff @(posedge clk_pipe) begin
    east_north <= phase_above;
    east_mid <= record_mid;
    east_south <= phase_below;
    east_height <= height_above;
    east_first_column <= mid_column == 9'd0;
    east_last_column <= mid_column == 9'(hmg_pkg::COLUMNS - 1);
    centre_north <= east_north;
    centre_mid <= east_mid;
    centre_south <= east_south;
    centre_height <= east_height;
    first_column <= east_first_column;
    last_column <= east_last_column;
    west_phase <= {centre_mid[39:24], centre_mid[15:0]};
    west_height <= centre_height;
  end

  logic east_valid;
  logic east_top;
  logic east_bottom;
  logic centre_top;
  logic centre_bottom;

  always_ff @(posedge clk_pipe or negedge rst_n) begin
    if (!rst_n) begin
      east_valid <= 1'b0;
      east_top <= 1'b0;
      east_bottom <= 1'b0;
      centre_valid <= 1'b0;
      centre_top <= 1'b0;
      centre_bottom <= 1'b0;
    end else begin
      east_valid <= mid_valid;
      east_top <= mid_top;
      east_bottom <= mid_bottom;
      centre_valid <= east_valid;
      centre_top <= east_top;
      centre_bottom <= east_bottom;
    end
  end

  // edge replacement
  for (genvar p = 0; p < 2; p++) begin : g_projector
    assign phase[p] = centre_mid[24*p +: 16];
    assign modulation[p] = centre_mid[24*p+16 +: 8];
    assign phase_north[p] = centre_top ? phase[p] : centre_north[p];
    assign phase_south[p] = centre_bottom ? phase[p] : centre_south[p];
    assign phase_west[p] = first_column ? phase[p] : west_phase[p];
    assign phase_east[p] = last_column ? phase[p] : east_mid[24*p +: 16];
  end

  assign height_west = (centre_top || first_column) ? NONE : west_height;
  assign height_centre = centre_top ? NONE : centre_height;
  assign height_east = (centre_top || last_column) ? NONE : east_height;

  assign centre_first_column = first_column;
  assign frame_token = centre_valid && centre_top && first_column;
  assign record_above = east_mid;

endmodule
