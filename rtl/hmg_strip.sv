module hmg_strip (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           tap_valid,
  input  logic [47:0]                    tap_data,
  input  logic                           flush,
  input  logic [11:0]                    cfg_frame_height,
  input  logic [7:0]                     cfg_mod_min0,
  input  logic [7:0]                     cfg_mod_min1,
  input  logic [15:0]                    cfg_lap_max0,
  input  logic [15:0]                    cfg_lap_max1,
  input  logic [hmg_pkg::COEF_BITS-1:0] cfg_coef0,
  input  logic [hmg_pkg::COEF_BITS-1:0] cfg_coef1,
  input  logic [15:0]                    cfg_dis_max,
  input  logic                           bist_start,
  output logic                           bist_done,
  output logic [3:0]                     bist_fail,
  output logic                           hgt_valid,
  output logic [17:0]                    hgt_data,
  input  logic                           scan_en,
  input  logic                           test_mode,
  input  logic [1:0]                     scan_in,
  output logic [1:0]                     scan_out
);

  localparam int ORDER = hmg_pkg::POLY_ORDER;

  // chains are stitched in the netlist
  assign scan_out = 2'b00;

  logic test_enable;

  assign test_enable = scan_en || test_mode;

  // input register
  logic        in_valid;
  logic        in_flush;
  logic [47:0] in_data;
  logic        advance;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_flush <= 1'b0;
    end else begin
      in_valid <= tap_valid;
      in_flush <= flush;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= tap_data;
  end

  assign advance = in_valid || in_flush;

  // Every gate whose flops have a reset also opens while rst_n is low, so
  // that a simulation starting in reset still resets them.
  logic clk_control;

  hmg_clock_gate u_gate_control (
    .clk        (clk),
    .enable     (advance || !rst_n),
    .test_enable(test_enable),
    .clk_gated  (clk_control)
  );

  // frame position
  // After the virtual row below the last row, flush beats carry no column
  // until the next pixel, which is row 0, column 0 of a new stream.
  logic [8:0]  column;
  logic [11:0] row;
  logic [11:0] frame_height;
  logic        first_row;
  logic        in_tail;
  logic        virtual_beat;
  logic        has_column;

  assign virtual_beat = in_flush && !in_tail;
  assign has_column = in_valid || virtual_beat;

  always_ff @(posedge clk_control or negedge rst_n) begin
    if (!rst_n) begin
      column <= 9'd0;
      row <= 12'd0;
      frame_height <= 12'd2;
      first_row <= 1'b1;
      in_tail <= 1'b0;
    end else if (in_valid) begin
      column <= column + 9'd1;
      in_tail <= 1'b0;
      if (row == 12'd0 && column == 9'd0) begin
        frame_height <= (cfg_frame_height < 12'd2) ? 12'd2 : cfg_frame_height;
      end
      if (column == 9'(hmg_pkg::COLUMNS - 1)) begin
        row <= (row == frame_height - 12'd1) ? 12'd0 : row + 12'd1;
        first_row <= 1'b0;
      end
    end else if (virtual_beat) begin
      column <= column + 9'd1;
      if (column == 9'(hmg_pkg::COLUMNS - 1)) begin
        row <= 12'd0;
        first_row <= 1'b1;
        in_tail <= 1'b1;
      end
    end
  end

  // the new column's middle row is one row above the beat
  logic [2:0] mid_flags;
  logic [2:0] mid_flags2;
  logic [8:0] mid_column2;

  assign mid_flags[0] = has_column && !first_row;
  assign mid_flags[1] = row == 12'd1;
  assign mid_flags[2] = virtual_beat || (row == 12'd0);

  hmg_flag_delay #(.WIDTH(3), .DEPTH(2)) u_mid_flags (
    .clk_gated(clk_control),
    .rst_n    (rst_n),
    .data_in  (mid_flags),
    .data_out (mid_flags2)
  );

  hmg_delay #(.WIDTH(9), .DEPTH(2)) u_mid_column (
    .clk_gated(clk_control),
    .data_in  (column),
    .data_out (mid_column2)
  );

  // row store and memory test
  logic [47:0] record_south;
  logic [63:0] read_data64;
  logic [47:0] read_data48;
  logic [47:0] record_above;
  logic [15:0] fill_height;
  logic        bist_busy;
  logic        bist_en;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [7:0]  bist_addr;
  logic [63:0] bist_wdata;
  logic        bist_capture;
  logic [63:0] capture_even64;
  logic [63:0] capture_odd64;
  logic [47:0] capture_even48;
  logic [47:0] capture_odd48;

  hmg_row_store u_row_store (
    .clk           (clk),
    .rst_n         (rst_n),
    .advance       (advance),
    .test_enable   (test_enable),
    .has_column    (has_column),
    .column        (column),
    .record_in     (in_data),
    .record_above  (record_above),
    .fill_height   (fill_height),
    .record_south  (record_south),
    .read_data64   (read_data64),
    .read_data48   (read_data48),
    .bist_busy     (bist_busy),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_wdata    (bist_wdata),
    .bist_capture  (bist_capture),
    .capture_even64(capture_even64),
    .capture_odd64 (capture_odd64),
    .capture_even48(capture_even48),
    .capture_odd48 (capture_odd48)
  );

  hmg_march u_march (
    .clk            (clk),
    .rst_n          (rst_n),
    .bist_start     (bist_start),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .busy           (bist_busy),
    .sram_bist_en   (bist_en),
    .sram_bist_men  (bist_men),
    .sram_bist_wen  (bist_wen),
    .sram_bist_ren  (bist_ren),
    .sram_bist_addr (bist_addr),
    .sram_bist_wdata(bist_wdata),
    .capture        (bist_capture),
    .capture_even64 (capture_even64),
    .capture_odd64  (capture_odd64),
    .capture_even48 (capture_even48),
    .capture_odd48  (capture_odd48)
  );

  // window
  logic [1:0][15:0] phase;
  logic [1:0][7:0]  modulation;
  logic [1:0][15:0] phase_north;
  logic [1:0][15:0] phase_south;
  logic [1:0][15:0] phase_west;
  logic [1:0][15:0] phase_east;
  logic [15:0]      height_west;
  logic [15:0]      height_centre;
  logic [15:0]      height_east;
  logic             centre_valid;
  logic             centre_first_column;
  logic             frame_token;

  hmg_window u_window (
    .clk                (clk),
    .rst_n              (rst_n),
    .advance            (advance),
    .test_enable        (test_enable),
    .phase_above        ({read_data48[39:24], read_data48[15:0]}),
    .record_mid         (read_data64[47:0]),
    .phase_below        ({record_south[39:24], record_south[15:0]}),
    .height_above       (read_data64[63:48]),
    .mid_valid          (mid_flags2[0]),
    .mid_top            (mid_flags2[1]),
    .mid_bottom         (mid_flags2[2]),
    .mid_column         (mid_column2),
    .phase              (phase),
    .modulation         (modulation),
    .phase_north        (phase_north),
    .phase_south        (phase_south),
    .phase_west         (phase_west),
    .phase_east         (phase_east),
    .height_west        (height_west),
    .height_centre      (height_centre),
    .height_east        (height_east),
    .centre_valid       (centre_valid),
    .centre_first_column(centre_first_column),
    .frame_token        (frame_token),
    .record_above       (record_above)
  );

  // pixel tests and phase to height
  logic [1:0][7:0]         weight;
  logic [1:0]              pass;
  logic [1:0][15:0]        height;
  logic [1:0][7:0]         lap_mod_min;
  logic [1:0][15:0]        lap_max;
  logic [1:0][hmg_pkg::COEF_BITS-1:0] coef;

  assign lap_mod_min = {cfg_mod_min1, cfg_mod_min0};
  assign lap_max = {cfg_lap_max1, cfg_lap_max0};
  assign coef = {cfg_coef1, cfg_coef0};

  for (genvar p = 0; p < 2; p++) begin : g_projector
    hmg_pixel_test u_pixel_test (
      .clk           (clk),
      .rst_n         (rst_n),
      .advance       (advance),
      .test_enable   (test_enable),
      .frame_token   (frame_token),
      .phase         (phase[p]),
      .modulation    (modulation[p]),
      .phase_north   (phase_north[p]),
      .phase_south   (phase_south[p]),
      .phase_west    (phase_west[p]),
      .phase_east    (phase_east[p]),
      .cfg_mod_min   (lap_mod_min[p]),
      .cfg_lap_max   (lap_max[p]),
      .weight        (weight[p]),
      .pass          (pass[p])
    );

    hmg_poly u_poly (
      .clk        (clk),
      .rst_n      (rst_n),
      .advance    (advance),
      .test_enable(test_enable),
      .frame_token(frame_token),
      .phase      (phase[p]),
      .cfg_coef   (coef[p]),
      .height     (height[p])
    );
  end

  // align the tests with the heights
  logic [1:0][7:0] weight_merge;
  logic [1:0]      pass_merge;
  logic            token_merge;

  hmg_delay #(.WIDTH(16), .DEPTH(2 * ORDER - 2)) u_weight_delay (
    .clk_gated(clk_control),
    .data_in  (weight),
    .data_out (weight_merge)
  );

  hmg_delay #(.WIDTH(2), .DEPTH(2 * ORDER - 2)) u_pass_delay (
    .clk_gated(clk_control),
    .data_in  (pass),
    .data_out (pass_merge)
  );

  hmg_flag_delay #(.WIDTH(1), .DEPTH(2 * ORDER + 1)) u_token_delay (
    .clk_gated(clk_control),
    .rst_n    (rst_n),
    .data_in  (frame_token),
    .data_out (token_merge)
  );

  // merge and division
  logic [24:0] numerator;
  logic [8:0]  denominator;
  logic [1:0]  status;
  logic [15:0] quotient;

  hmg_merge u_merge (
    .clk        (clk),
    .advance    (advance),
    .test_enable(test_enable),
    .frame_token(token_merge),
    .height0    (height[0]),
    .height1    (height[1]),
    .weight0    (weight_merge[0]),
    .weight1    (weight_merge[1]),
    .pass0      (pass_merge[0]),
    .pass1      (pass_merge[1]),
    .cfg_dis_max(cfg_dis_max),
    .numerator  (numerator),
    .denominator(denominator),
    .status     (status)
  );

  hmg_divide u_divide (
    .clk        (clk),
    .advance    (advance),
    .test_enable(test_enable),
    .numerator  (numerator),
    .denominator(denominator),
    .quotient   (quotient)
  );

  // mean of the filled heights above
  logic [15:0] mean;
  logic        mean_present;

  hmg_mean_above u_mean_above (
    .clk          (clk),
    .advance      (advance),
    .test_enable  (test_enable),
    .height_west  (height_west),
    .height_centre(height_centre),
    .height_east  (height_east),
    .mean         (mean),
    .mean_present (mean_present)
  );

  // align everything with the quotient
  logic [1:0]  status_fill;
  logic [16:0] mean_fill;
  logic [1:0]  centre_fill;

  hmg_delay #(.WIDTH(2), .DEPTH(8)) u_status_delay (
    .clk_gated(clk_control),
    .data_in  (status),
    .data_out (status_fill)
  );

  hmg_delay #(.WIDTH(17), .DEPTH(2 * ORDER + 5)) u_mean_delay (
    .clk_gated(clk_control),
    .data_in  ({mean_present, mean}),
    .data_out (mean_fill)
  );

  hmg_flag_delay #(.WIDTH(2), .DEPTH(2 * ORDER + 11)) u_centre_delay (
    .clk_gated(clk_control),
    .rst_n    (rst_n),
    .data_in  ({centre_first_column, centre_valid}),
    .data_out (centre_fill)
  );

  // hole filler and output register
  hmg_hole_fill u_hole_fill (
    .clk                (clk),
    .rst_n              (rst_n),
    .advance            (advance),
    .test_enable        (test_enable),
    .centre_valid       (centre_fill[0]),
    .centre_first_column(centre_fill[1]),
    .status             (status_fill),
    .quotient           (quotient),
    .mean               (mean_fill[15:0]),
    .mean_present       (mean_fill[16]),
    .fill_height        (fill_height),
    .hgt_valid          (hgt_valid),
    .hgt_data           (hgt_data)
  );

endmodule
