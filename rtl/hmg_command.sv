module hmg_command #(
  parameter int EVENTS = 7
) (
  input  logic              clk,
  input  logic              rst_n,

  input  logic [3:0]        command_level,
  output logic [3:0]        command_pulse,

  input  logic [EVENTS-1:0] event_pulse,
  output logic [EVENTS-1:0] event_level
);

  // commands are aclk levels, taken once on their rising edge
  logic [3:0] level_q;
  logic [3:0] level_prev;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level_q <= 4'd0;
      level_prev <= 4'd0;
    end else begin
      level_q <= command_level;
      level_prev <= level_q;
    end
  end

  assign command_pulse = level_q & ~level_prev;

  // events are stretched to two clk cycles, so that exactly one aclk edge samples each
  logic [EVENTS-1:0] event_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_q <= '0;
      event_level <= '0;
    end else begin
      event_q <= event_pulse;
      event_level <= event_pulse | event_q;
    end
  end

endmodule
