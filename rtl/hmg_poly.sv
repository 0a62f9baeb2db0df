module hmg_poly (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           advance,
  input  logic                           test_enable,
  input  logic                           frame_token,
  input  logic [15:0]                    phase,
  input  logic [hmg_pkg::COEF_BITS-1:0] cfg_coef,
  output logic signed [15:0]             height
);

  localparam int ORDER = hmg_pkg::POLY_ORDER;

  logic clk_pipe;

  // opens during reset
  hmg_clock_gate u_gate_pipe (
    .clk        (clk),
    .enable     (advance || !rst_n),
    .test_enable(test_enable),
    .clk_gated  (clk_pipe)
  );

  for (genvar i = 1; i <= ORDER; i++) begin : g_step
    logic [15:0]        multiply_phase;
    logic signed [15:0] multiply_acc;
    logic               multiply_token;
    logic signed [24:0] add_high;
    logic signed [24:0] add_low;
    logic signed [15:0] add_coef;
    logic signed [17:0] scaled;
    logic signed [15:0] result;

    // multiply stage inputs
    if (i == 1) begin : g_first
      logic signed [15:0] top_coef;

      always_ff @(posedge clk_pipe) begin
        multiply_phase <= phase;
        if (frame_token) begin
          top_coef <= cfg_coef[16*ORDER +: 16];
        end
      end

      always_ff @(posedge clk_pipe or negedge rst_n) begin
        if (!rst_n) begin
          multiply_token <= 1'b0;
        end else begin
          multiply_token <= frame_token;
        end
      end

      assign multiply_acc = top_coef;
    end else begin : g_chain
      always_ff @(posedge clk_pipe) begin
        multiply_phase <= g_step[i-1].g_keep.add_phase;
        multiply_acc <= g_step[i-1].result;
      end

      always_ff @(posedge clk_pipe or negedge rst_n) begin
        if (!rst_n) begin
          multiply_token <= 1'b0;
        end else begin
          multiply_token <= g_step[i-1].g_keep.add_token;
        end
      end
    end

    // The 16 x 16 product is taken as two 16 x 8 halves, joined in the add
    // stage, to keep the long carry out of the multiply stage.
    always_ff @(posedge clk_pipe) begin
      add_high <= multiply_acc * signed'({1'b0, multiply_phase[15:8]});
      add_low <= multiply_acc * signed'({1'b0, multiply_phase[7:0]});
      if (multiply_token) begin
        add_coef <= cfg_coef[16*(ORDER-i) +: 16];
      end
    end

    if (i < ORDER) begin : g_keep
      logic [15:0] add_phase;
      logic        add_token;

      always_ff @(posedge clk_pipe) begin
        add_phase <= multiply_phase;
      end

      always_ff @(posedge clk_pipe or negedge rst_n) begin
        if (!rst_n) begin
          add_token <= 1'b0;
        end else begin
          add_token <= multiply_token;
        end
      end
    end

    // floor(acc * x / 65536) + a_k in one sum, then saturation
    assign scaled = 18'(((34'(add_high) <<< 8) + 34'(add_low) + (34'(add_coef) <<< 16)) >>> 16);
    assign result = (scaled > 18'sd32767) ? 16'sd32767 : (scaled < -18'sd32767) ? -16'sd32767 : scaled[15:0];
  end

  always_ff @(posedge clk_pipe) begin
    height <= g_step[ORDER].result;
  end

endmodule
