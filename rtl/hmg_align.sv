module hmg_align (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            start_command,
  input  logic            flush_command,

  input  logic            strips_on,
  input  logic            running,
  input  logic            off_request,
  input  logic            stop_request,
  output logic            stop_done,
  input  logic            bist_busy,
  input  logic            apply_pending,
  input  logic            cfg_loaded,
  input  logic [11:0]     frame_height,

  input  logic [3:0]      written,
  input  logic [3:0][3:0] free_report,

  output logic            tap_clear,
  output logic            tap_accept,
  output logic            tap_drain,
  output logic            pop_frame,
  output logic            pop,
  output logic            flush,

  output logic [1:0]      stream,
  output logic            frame_start,
  output logic            flush_done,
  output logic            command_error
);

  import hmg_pkg::*;

  localparam logic [1:0] STOPPED = 2'd0;
  localparam logic [1:0] RUN = 2'd1;
  localparam logic [1:0] DRAIN = 2'd2;
  localparam logic [1:0] FLUSH = 2'd3;

  localparam logic [9:0] FLUSH_LENGTH = 10'(FLUSH_BEATS);

  logic [1:0] state;
  logic [1:0] state_next;

  // reports from the fifos, registered at this end
  logic [3:0]      written_q;
  logic [3:0][3:0] report_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written_q <= 4'd0;
      report_q <= {4{4'd8}};
    end else begin
      written_q <= written;
      report_q <= free_report;
    end
  end

  // tap credits: words reported written less pops issued
  logic [3:0][4:0] tap_credit;
  logic            taps_ready;

  assign taps_ready = (tap_credit[0] != 5'd0) & (tap_credit[1] != 5'd0) & (tap_credit[2] != 5'd0) & (tap_credit[3] != 5'd0);

  // output credits: reported free entries less the beats of the last six cycles
  logic [5:0] recent;
  logic [2:0] in_flight;
  logic       lanes_ready;

  assign lanes_ready = (report_q[0] > {1'b0, in_flight}) & (report_q[1] > {1'b0, in_flight}) & (report_q[2] > {1'b0, in_flight}) & (report_q[3] > {1'b0, in_flight});

  // frame position of the next pop
  logic [8:0]  column;
  logic [11:0] row;
  logic        frame;
  logic [11:0] next_row;
  logic        row_last;
  logic        at_origin;
  logic        frame_last;
  logic        popped_any;
  logic [9:0]  flush_remaining;

  // The last row is the one whose successor equals the frame height. Comparing the successor, formed from
  // the local row register, takes the subtraction out of the frame height's path across the die; the
  // comparison is the same in 12-bit arithmetic.
  assign next_row = row + 12'd1;
  assign row_last = (next_row == frame_height);
  assign at_origin = (column == 9'd0) & (row == 12'd0);
  assign frame_last = (column == 9'd511) & row_last;

  // beat decision
  logic live;
  logic pop_now;
  logic flush_now;
  logic beat_now;

  assign live = strips_on & ~bist_busy;
  assign pop_now = live & taps_ready & lanes_ready & ((state == RUN) | (state == DRAIN));
  assign flush_now = live & lanes_ready & (state == FLUSH) & (flush_remaining != 10'd0);
  assign beat_now = pop_now | flush_now;

  // commands
  logic start_allowed;
  logic start_take;
  logic flush_take;
  logic drain_request;
  logic kill;
  logic frame_complete;

  assign start_allowed = (state == STOPPED) & running & ~off_request & ~bist_busy & (cfg_loaded | apply_pending);
  assign start_take = start_command & start_allowed;
  assign flush_take = flush_command & (state == RUN);
  assign drain_request = flush_take | (stop_request & (state == RUN));
  assign kill = ~strips_on & (state != STOPPED);
  assign frame_complete = pop_now ? frame_last : at_origin;

  always_comb begin
    state_next = state;
    case (state)
      STOPPED: begin
        if (start_take) begin
          state_next = RUN;
        end
      end
      RUN: begin
        if (drain_request) begin
          if (!frame_complete) begin
            state_next = DRAIN;
          end else if (popped_any | pop_now) begin
            state_next = FLUSH;
          end else begin
            state_next = STOPPED;
          end
        end
      end
      DRAIN: begin
        if (pop_now & frame_last) begin
          state_next = FLUSH;
        end
      end
      default: begin
        if ((flush_remaining == 10'd0) & (in_flight == 3'd0)) begin
          state_next = STOPPED;
        end
      end
    endcase
    if (kill) begin
      state_next = STOPPED;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STOPPED;
    end else begin
      state <= state_next;
    end
  end

  // credits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_credit <= '0;
    end else begin
      for (int tap = 0; tap < 4; tap++) begin
        if (start_take) begin
          tap_credit[tap] <= 5'd0;
        end else begin
          tap_credit[tap] <= tap_credit[tap] + 5'(written_q[tap]) - 5'(pop_now);
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recent <= 6'd0;
      in_flight <= 3'd0;
    end else begin
      recent <= {recent[4:0], beat_now};
      in_flight <= in_flight + 3'(beat_now) - 3'(recent[5]);
    end
  end

  // position and flush count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column <= 9'd0;
      row <= 12'd0;
      frame <= 1'b0;
      popped_any <= 1'b0;
    end else if (start_take) begin
      column <= 9'd0;
      row <= 12'd0;
      frame <= 1'b0;
      popped_any <= 1'b0;
    end else if (pop_now) begin
      column <= column + 9'd1;
      if (column == 9'd511) begin
        row <= row_last ? 12'd0 : next_row;
      end
      if (frame_last) begin
        frame <= ~frame;
      end
      popped_any <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_remaining <= 10'd0;
    end else if ((state_next == FLUSH) & (state != FLUSH)) begin
      flush_remaining <= FLUSH_LENGTH;
    end else if (flush_now) begin
      flush_remaining <= flush_remaining - 10'd1;
    end
  end

  // registered outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pop <= 1'b0;
      flush <= 1'b0;
      tap_clear <= 1'b0;
      tap_accept <= 1'b0;
      tap_drain <= 1'b0;
      pop_frame <= 1'b0;
      frame_start <= 1'b0;
      flush_done <= 1'b0;
      command_error <= 1'b0;
      stop_done <= 1'b0;
    end else begin
      pop <= pop_now;
      flush <= flush_now;
      tap_clear <= start_take | ~strips_on;
      tap_accept <= live & ((state == RUN) | (state == DRAIN));
      tap_drain <= state == DRAIN;
      pop_frame <= frame;
      frame_start <= pop_now & at_origin;
      flush_done <= (state != STOPPED) & (state_next == STOPPED) & ~kill;
      command_error <= (start_command & ~start_allowed) | (flush_command & (state != RUN));
      stop_done <= stop_request & (state == STOPPED) & (in_flight == 3'd0);
    end
  end

  assign stream = state;

endmodule
