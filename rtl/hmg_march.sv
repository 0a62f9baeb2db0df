module hmg_march (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_start,
  output logic        bist_done,
  output logic [3:0]  bist_fail,
  output logic        busy,
  output logic        sram_bist_en,
  output logic        sram_bist_men,
  output logic        sram_bist_wen,
  output logic        sram_bist_ren,
  output logic [7:0]  sram_bist_addr,
  output logic [63:0] sram_bist_wdata,
  output logic        capture,
  input  logic [63:0] capture_even64,
  input  logic [63:0] capture_odd64,
  input  logic [47:0] capture_even48,
  input  logic [47:0] capture_odd48
);

  // A_BIST_EN changes only between two idle cycles: one with the old value
  // and one with the new, and every enable low on both.
  typedef enum logic [2:0] {
    IDLE,
    ENTER_LOW,
    ENTER_HIGH,
    RUN,
    EXIT_HIGH,
    EXIT_LOW
  } state_t;

  state_t     state;
  logic       background;
  logic [2:0] element;
  logic [7:0] address;
  logic       second;

  // operation of the current cycle
  // elements: 0 any(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1),
  // 4 down(r1,w0), 5 any(r0)
  logic paired;
  logic descending;
  logic write_op;
  logic polarity;
  logic last_address;
  logic last_op;

  assign paired = (element != 3'd0) && (element != 3'd5);
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign write_op = (element == 3'd0) || (paired && second);
  assign polarity = ((element == 3'd1) || (element == 3'd3)) ? second : ((element == 3'd2) || (element == 3'd4)) ? !second : 1'b0;
  assign last_address = descending ? (address == 8'd0) : (address == 8'd255);
  assign last_op = last_address && (!paired || second);

  // background word: solid, or 0x55.. at even and 0xaa.. at odd addresses
  function automatic logic [63:0] pattern(input logic checkerboard, input logic odd, input logic inverted);
    logic [63:0] base;
    base = checkerboard ? (odd ? {32{2'b10}} : {32{2'b01}}) : 64'd0;
    pattern = inverted ? ~base : base;
  endfunction

  // macro pins are registered, because the four macros lie far apart
  logic       busy_pins;
  logic [2:0] pins_pattern;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_pins <= 1'b0;
      sram_bist_en <= 1'b0;
      sram_bist_men <= 1'b0;
      sram_bist_wen <= 1'b0;
      sram_bist_ren <= 1'b0;
      sram_bist_addr <= 8'd0;
      pins_pattern <= 3'd0;
    end else begin
      busy_pins <= state != IDLE;
      sram_bist_en <= (state == ENTER_HIGH) || (state == RUN) || (state == EXIT_HIGH);
      sram_bist_men <= state == RUN;
      sram_bist_wen <= (state == RUN) && write_op;
      sram_bist_ren <= (state == RUN) && !write_op;
      sram_bist_addr <= address;
      pins_pattern <= {background, address[0], polarity};
    end
  end

  always_ff @(posedge clk) begin
    sram_bist_wdata <= pattern(background, address[0], polarity);
  end

  assign busy = (state != IDLE) || busy_pins;

  // sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      background <= 1'b0;
      element <= 3'd0;
      address <= 8'd0;
      second <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (bist_start) begin
            state <= ENTER_LOW;
          end
          background <= 1'b0;
          element <= 3'd0;
          address <= 8'd0;
          second <= 1'b0;
        end
        ENTER_LOW: begin
          state <= ENTER_HIGH;
        end
        ENTER_HIGH: begin
          state <= RUN;
        end
        RUN: begin
          second <= paired && !second;
          if (last_op) begin
            address <= ((element == 3'd2) || (element == 3'd3)) ? 8'd255 : 8'd0;
            if (element == 3'd5) begin
              element <= 3'd0;
              background <= 1'b1;
              if (background) begin
                state <= EXIT_HIGH;
              end
            end else begin
              element <= element + 3'd1;
            end
          end else if (!paired || second) begin
            address <= descending ? address - 8'd1 : address + 8'd1;
          end
        end
        EXIT_HIGH: begin
          state <= EXIT_LOW;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // read check: capture in the cycle after the read, compare one cycle later
  logic       check;
  logic [2:0] expect_capture;
  logic [2:0] expect_check;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture <= 1'b0;
      check <= 1'b0;
      expect_capture <= 3'd0;
      expect_check <= 3'd0;
    end else begin
      capture <= sram_bist_ren;
      check <= capture;
      expect_capture <= pins_pattern;
      expect_check <= expect_capture;
    end
  end

  logic [63:0] expected;
  logic [3:0]  mismatch;

  assign expected = pattern(expect_check[2], expect_check[1], expect_check[0]);
  assign mismatch[0] = capture_even64 != expected;
  assign mismatch[1] = capture_odd64 != expected;
  assign mismatch[2] = capture_even48 != expected[47:0];
  assign mismatch[3] = capture_odd48 != expected[47:0];

  // status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_done <= 1'b0;
      bist_fail <= 4'd0;
    end else if (state == IDLE && bist_start) begin
      bist_done <= 1'b0;
      bist_fail <= 4'd0;
    end else begin
      if (check) begin
        bist_fail <= bist_fail | mismatch;
      end
      if (state == IDLE && busy_pins) begin
        bist_done <= 1'b1;
      end
    end
  end

endmodule
