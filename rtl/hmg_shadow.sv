module hmg_shadow (
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          frame_start,
  input  logic                          apply_pending,

  input  logic [11:0]                   frame_height,
  input  logic [15:0]                   mod_min,
  input  logic [15:0]                   lap_max0,
  input  logic [15:0]                   lap_max1,
  input  logic [hmg_pkg::COEF_BITS-1:0] coef0,
  input  logic [hmg_pkg::COEF_BITS-1:0] coef1,
  input  logic [15:0]                   dis_max,

  output logic [11:0]                   cfg_frame_height,
  output logic [7:0]                    cfg_mod_min0,
  output logic [7:0]                    cfg_mod_min1,
  output logic [15:0]                   cfg_lap_max0,
  output logic [15:0]                   cfg_lap_max1,
  output logic [hmg_pkg::COEF_BITS-1:0] cfg_coef0,
  output logic [hmg_pkg::COEF_BITS-1:0] cfg_coef1,
  output logic [15:0]                   cfg_dis_max,
  output logic                          cfg_loaded,
  output logic                          load_event
);

  import hmg_pkg::*;

  // a_1 resets to 0x4000 and every other coefficient to 0
  localparam logic [COEF_BITS-1:0] COEF_RESET = COEF_BITS'(64'h4000_0000);

  logic load;

  assign load = frame_start & apply_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_frame_height <= 12'd480;
      cfg_mod_min0 <= 8'h10;
      cfg_mod_min1 <= 8'h10;
      cfg_lap_max0 <= 16'h0400;
      cfg_lap_max1 <= 16'h0400;
      cfg_coef0 <= COEF_RESET;
      cfg_coef1 <= COEF_RESET;
      cfg_dis_max <= 16'h0200;
      cfg_loaded <= 1'b0;
      load_event <= 1'b0;
    end else begin
      load_event <= load;
      if (load) begin
        cfg_frame_height <= (frame_height < 12'd2) ? 12'd2 : frame_height;
        cfg_mod_min0 <= mod_min[7:0];
        cfg_mod_min1 <= mod_min[15:8];
        cfg_lap_max0 <= lap_max0;
        cfg_lap_max1 <= lap_max1;
        cfg_coef0 <= coef0;
        cfg_coef1 <= coef1;
        cfg_dis_max <= dis_max;
        cfg_loaded <= 1'b1;
      end
    end
  end

endmodule
