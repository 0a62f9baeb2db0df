module hmg_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  // Both edges of the output come from clk registers, so that every register it clears changes just
  // after a clock edge and another domain can sample it as timed data. An assertion of any length is
  // held until the output has been asserted, so that a short pulse still resets once.
  logic       held_n;
  logic [1:0] stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_n <= 1'b0;
    end else if (!stage[1]) begin
      held_n <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    stage <= {stage[0], held_n};
  end

  // in test mode the pin is the reset, so that scan shift through the stages resets nothing
  assign rst_sync_n = test_mode ? rst_n : stage[1];

endmodule
