module hmg_tap_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,

  input  logic        tap_valid,
  input  logic [47:0] tap_data,
  output logic        tap_ready,

  input  logic        clear,
  input  logic        accept,
  input  logic        drain,
  input  logic        pop_frame,
  input  logic [11:0] frame_height,
  input  logic        pop,
  input  logic        flush,
  output logic        written,

  output logic        strip_valid,
  output logic        strip_flush,
  output logic [47:0] strip_data
);

  localparam int RING = 15;
  localparam logic [3:0] RING_LAST = 4'(RING - 1);
  localparam logic [4:0] DEPTH = 5'd16;

  // controller flags, registered at this end
  logic accept_q;
  logic drain_q;
  logic pop_frame_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accept_q <= 1'b0;
      drain_q <= 1'b0;
      pop_frame_q <= 1'b0;
    end else begin
      accept_q <= accept;
      drain_q <= drain;
      pop_frame_q <= pop_frame;
    end
  end

  // beat to the strip
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strip_valid <= 1'b0;
      strip_flush <= 1'b0;
    end else begin
      strip_valid <= pop;
      strip_flush <= flush;
    end
  end

  logic write;
  logic read;

  assign write = tap_valid & tap_ready;
  assign read = strip_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written <= 1'b0;
    end else begin
      written <= write;
    end
  end

  // head register and ring
  logic [47:0] ring [RING];
  logic [3:0]  write_index;
  logic [RING-1:0] read_select;
  logic [3:0]  ring_count;
  logic        head_valid;
  logic [4:0]  level;
  logic [4:0]  level_next;

  logic take;
  logic from_ring;
  logic bypass;
  logic ring_write;

  assign take = read | ~head_valid;
  assign from_ring = take & (ring_count != 4'd0);
  assign bypass = take & (ring_count == 4'd0) & write;
  assign ring_write = write & ~bypass;
  assign level_next = level + 5'(write) - 5'(read);

  // ring entries, each on its own gated clock
  // the gate latches its enable while clk is low, so the enable must settle before the
  // rising edge, and it uses only registers and tap_valid, which arrives 2.9 ns into the cycle
  logic gate_test;

  assign gate_test = scan_en | test_mode;

  for (genvar entry = 0; entry < RING; entry++) begin : gen_ring
    logic        entry_clk;
    logic [47:0] entry_data;

    hmg_clock_gate u_gate (
      .clk(clk),
      .enable(ring_write & (write_index == 4'(entry))),
      .test_enable(gate_test),
      .clk_gated(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= tap_data;
    end

    assign ring[entry] = entry_data;
  end

  // the read pointer is one-hot, so the head is an and-or of the entries with no decoder in front
  logic [47:0] ring_head;

  always_comb begin
    ring_head = 48'd0;
    for (int entry = 0; entry < RING; entry++) begin
      ring_head = ring_head | (ring[entry] & {48{read_select[entry]}});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= 4'd0;
      read_select <= RING'(1);
      ring_count <= 4'd0;
      head_valid <= 1'b0;
      strip_data <= 48'd0;
      level <= 5'd0;
    end else if (clear) begin
      write_index <= 4'd0;
      read_select <= RING'(1);
      ring_count <= 4'd0;
      head_valid <= 1'b0;
      level <= 5'd0;
    end else begin
      if (ring_write) begin
        write_index <= (write_index == RING_LAST) ? 4'd0 : write_index + 4'd1;
      end
      if (from_ring) begin
        read_select <= {read_select[RING-2:0], read_select[RING-1]};
        strip_data <= ring_head;
      end else if (bypass) begin
        strip_data <= tap_data;
      end
      ring_count <= ring_count + 4'(ring_write) - 4'(from_ring);
      head_valid <= from_ring | bypass | (head_valid & ~read);
      level <= level_next;
    end
  end

  // tap position, counted in accepted words
  logic [8:0]  column;
  logic [11:0] row;
  logic        frame;
  logic        frame_last;
  logic        frame_next;
  logic [11:0] next_row;
  logic        row_last;

  // The last row is the one whose successor equals the frame height. Comparing the successor, formed from
  // the local row register, takes the subtraction out of the frame height's path across the die; the
  // comparison is the same in 12-bit arithmetic.
  assign next_row = row + 12'd1;
  assign row_last = (next_row == frame_height);
  assign frame_last = (column == 9'd511) & row_last;
  assign frame_next = frame ^ (write & frame_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column <= 9'd0;
      row <= 12'd0;
      frame <= 1'b0;
    end else if (clear) begin
      column <= 9'd0;
      row <= 12'd0;
      frame <= 1'b0;
    end else if (write) begin
      column <= column + 9'd1;
      if (column == 9'd511) begin
        row <= row_last ? 12'd0 : next_row;
      end
      frame <= frame_next;
    end
  end

  // ready for the next cycle; a draining tap stops once it has left the frame in progress
  // both outcomes are formed from registers, and tap_valid, which arrives late, only selects one
  logic ready_if_write;
  logic ready_if_idle;

  assign ready_if_write = (level - 5'(read) < DEPTH - 5'd1) & ~(drain_q & ((frame ^ frame_last) != pop_frame_q));
  assign ready_if_idle = (level - 5'(read) < DEPTH) & ~(drain_q & (frame != pop_frame_q));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_ready <= 1'b0;
    end else begin
      tap_ready <= accept_q & ~clear & (write ? ready_if_write : ready_if_idle);
    end
  end

endmodule
