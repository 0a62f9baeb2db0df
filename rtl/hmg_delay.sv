module hmg_delay #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 1
) (
  input  logic             clk_gated,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  if (DEPTH == 0) begin : g_wire
    assign data_out = data_in;
  end else begin : g_chain
    logic [WIDTH-1:0] stage [DEPTH];

    always_ff @(posedge clk_gated) begin
      stage[0] <= data_in;
      for (int i = 1; i < DEPTH; i++) begin
        stage[i] <= stage[i-1];
      end
    end

    assign data_out = stage[DEPTH-1];
  end

endmodule
