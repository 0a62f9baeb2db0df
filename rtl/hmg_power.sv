module hmg_power (
  input  logic clk,
  input  logic rst_n,

  input  logic off_request,
  input  logic power_good,
  input  logic abort_command,
  input  logic stop_done,

  output logic isolate,
  output logic strip_rst_n,
  output logic off_ack,
  output logic running,
  output logic strips_on,
  output logic stop_request,

  output logic command_error,
  output logic off_event,
  output logic on_event,
  output logic request_event
);

  localparam logic [2:0] RUN = 3'd0;
  localparam logic [2:0] DRAIN = 3'd1;
  localparam logic [2:0] ISOLATE = 3'd2;
  localparam logic [2:0] RESET = 3'd3;
  localparam logic [2:0] OFF = 3'd4;
  localparam logic [2:0] HOLD = 3'd5;
  localparam logic [2:0] RELEASE = 3'd6;

  localparam logic [3:0] HOLD_CYCLES = 4'd15;
  localparam logic [3:0] RELEASE_CYCLES = 4'd1;

  logic [2:0] state;
  logic [2:0] state_next;
  logic [3:0] wait_count;
  logic [3:0] wait_next;

  // an abort returns to running, a power-down stays off
  logic restart;
  logic restart_next;

  logic abort_refused;

  assign abort_refused = (state == OFF) | (((state == HOLD) | (state == RELEASE)) & ~restart);

  always_comb begin
    state_next = state;
    wait_next = (wait_count == 4'd0) ? 4'd0 : wait_count - 4'd1;
    restart_next = restart;
    case (state)
      RUN: begin
        if (abort_command) begin
          state_next = ISOLATE;
          restart_next = 1'b1;
        end else if (off_request) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (abort_command | stop_done) begin
          state_next = ISOLATE;
          restart_next = 1'b0;
        end
      end
      ISOLATE: begin
        if (restart) begin
          state_next = HOLD;
          wait_next = HOLD_CYCLES;
        end else begin
          state_next = RESET;
        end
      end
      RESET: begin
        state_next = OFF;
      end
      OFF: begin
        if (!off_request) begin
          state_next = HOLD;
          wait_next = HOLD_CYCLES;
          restart_next = 1'b0;
        end
      end
      HOLD: begin
        if (off_request) begin
          state_next = OFF;
        end else if (wait_count == 4'd0) begin
          state_next = RELEASE;
          wait_next = RELEASE_CYCLES;
        end
      end
      RELEASE: begin
        if (off_request) begin
          state_next = RESET;
        end else if (wait_count == 4'd0) begin
          state_next = RUN;
        end
      end
      default: begin
        state_next = OFF;
      end
    endcase

    // a supply that is not good ends every step in off at once
    if (!power_good) begin
      state_next = OFF;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= OFF;
      wait_count <= 4'd0;
      restart <= 1'b0;
    end else begin
      state <= state_next;
      wait_count <= wait_next;
      restart <= restart_next;
    end
  end

  // step outputs, registered from the next step
  logic request_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      isolate <= 1'b1;
      strip_rst_n <= 1'b0;
      off_ack <= 1'b1;
      running <= 1'b0;
      strips_on <= 1'b0;
      stop_request <= 1'b0;
      command_error <= 1'b0;
      off_event <= 1'b0;
      on_event <= 1'b0;
      request_event <= 1'b0;
      request_seen <= 1'b0;
    end else begin
      isolate <= (state_next != RUN) & (state_next != DRAIN);
      strip_rst_n <= (state_next == RUN) | (state_next == DRAIN) | (state_next == ISOLATE) | (state_next == RELEASE);
      off_ack <= state_next == OFF;
      running <= state_next == RUN;
      strips_on <= (state_next == RUN) | (state_next == DRAIN);
      stop_request <= state_next == DRAIN;
      command_error <= abort_command & abort_refused;
      off_event <= (state_next == OFF) & (state != OFF);
      on_event <= (state_next == RUN) & (state == RELEASE) & ~restart;
      request_event <= off_request & ~request_seen;
      request_seen <= off_request;
    end
  end

endmodule
