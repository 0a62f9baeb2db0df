module hmg_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  // Both edges of the reset are taken on the clock, so that every register that this reset
  // clears changes just after a clock edge and another domain can sample it as timed data.
  logic [1:0] stage;

  always_ff @(posedge clk) begin
    stage <= {stage[0], rst_n};
  end

  // in test mode the pin is the reset, so that scan shift through the stages resets nothing
  assign rst_sync_n = test_mode ? rst_n : stage[1];

endmodule
