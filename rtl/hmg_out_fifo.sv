module hmg_out_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,

  input  logic        write,
  input  logic [17:0] write_data,
  output logic [3:0]  free_report,

  output logic        hgt_valid,
  output logic [17:0] hgt_data,
  input  logic        hgt_ready,

  output logic [31:0] delivered
);

  localparam int RING = 7;
  localparam logic [2:0] RING_LAST = 3'(RING - 1);
  localparam logic [3:0] DEPTH = 4'd8;

  // head register and ring
  logic [17:0] ring [RING];
  logic [2:0]  write_index;
  logic [2:0]  read_index;
  logic [2:0]  ring_count;
  logic [3:0]  level;

  logic read;
  logic take;
  logic from_ring;
  logic bypass;
  logic ring_write;

  assign read = hgt_valid & hgt_ready;
  assign take = read | ~hgt_valid;
  assign from_ring = take & (ring_count != 3'd0);
  assign bypass = take & (ring_count == 3'd0) & write;
  assign ring_write = write & ~bypass;

  // ring entries, each on its own gated clock
  // the enable must settle before the rising edge, and it is built from registers, the
  // clamped partition output and hgt_ready, which arrives 2.9 ns into the cycle
  logic gate_test;

  assign gate_test = scan_en | test_mode;

  for (genvar entry = 0; entry < RING; entry++) begin : gen_ring
    logic        entry_clk;
    logic [17:0] entry_data;

    hmg_clock_gate u_gate (
      .clk(clk),
      .enable(ring_write & (write_index == 3'(entry))),
      .test_enable(gate_test),
      .clk_gated(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= write_data;
    end

    assign ring[entry] = entry_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= 3'd0;
      read_index <= 3'd0;
      ring_count <= 3'd0;
      hgt_valid <= 1'b0;
      hgt_data <= 18'd0;
      level <= 4'd0;
    end else begin
      if (ring_write) begin
        write_index <= (write_index == RING_LAST) ? 3'd0 : write_index + 3'd1;
      end
      if (from_ring) begin
        read_index <= (read_index == RING_LAST) ? 3'd0 : read_index + 3'd1;
        hgt_data <= ring[read_index];
      end else if (bypass) begin
        hgt_data <= write_data;
      end
      ring_count <= ring_count + 3'(ring_write) - 3'(from_ring);
      hgt_valid <= from_ring | bypass | (hgt_valid & ~read);
      level <= level + 4'(write) - 4'(read);
    end
  end

  // free entries, reported from the registered level
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_report <= DEPTH;
    end else begin
      free_report <= DEPTH - level;
    end
  end

  // heights delivered since the core reset, counted one cycle after the handshake to keep the ready input off the adder
  logic read_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_seen <= 1'b0;
      delivered <= 32'd0;
    end else begin
      read_seen <= read;
      if (read_seen) begin
        delivered <= delivered + 32'd1;
      end
    end
  end

endmodule
