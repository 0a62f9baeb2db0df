module hmg_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  // An assertion clears the first register at once and holds it until a clock edge, so that every pulse
  // across an edge resets. The two stages behind it give both edges of the output on clk, so that every
  // register it clears changes just after a clock edge and another domain can sample it as timed data.
  logic       held_n;
  logic [1:0] stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_n <= 1'b0;
    end else begin
      held_n <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    stage <= {stage[0], held_n};
  end

  // in test mode the pin is the reset, so that scan shift through the stages resets nothing
  assign rst_sync_n = test_mode ? rst_n : stage[1];

endmodule
