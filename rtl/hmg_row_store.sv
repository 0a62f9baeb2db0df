module hmg_row_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        advance,
  input  logic        test_enable,
  input  logic        has_column,
  input  logic [8:0]  column,
  input  logic [47:0] record_in,
  input  logic [47:0] record_above,
  input  logic [15:0] fill_height,
  output logic [47:0] record_south,
  output logic [63:0] read_data64,
  output logic [47:0] read_data48,
  input  logic        bist_busy,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [63:0] bist_wdata,
  input  logic        bist_capture,
  output logic [63:0] capture_even64,
  output logic [63:0] capture_odd64,
  output logic [47:0] capture_even48,
  output logic [47:0] capture_odd48
);

  localparam int LAG = hmg_pkg::WRITE_LAG;

  logic clk_pipe;

  // opens during reset
  hmg_clock_gate u_gate_pipe (
    .clk        (clk),
    .enable     (advance || !rst_n),
    .test_enable(test_enable),
    .clk_gated  (clk_pipe)
  );

  // column history and write columns
  logic [LAG:1] column_history;
  logic         write48;
  logic         write64;
  logic [8:0]   column48;
  logic [8:0]   column64;

  always_ff @(posedge clk_pipe or negedge rst_n) begin
    if (!rst_n) begin
      column_history <= '0;
    end else begin
      column_history <= {column_history[LAG-1:1], has_column};
    end
  end

  assign write48 = has_column && column_history[3];
  assign write64 = has_column && column_history[LAG];
  assign column48 = column - 9'd3;
  assign column64 = column - 9'(LAG);

  // incoming record delayed to its 64-bit write
  logic [47:0] record_stage [1:LAG];

  always_ff @(posedge clk_pipe) begin
    record_stage[1] <= record_in;
    for (int i = 2; i <= LAG; i++) begin
      record_stage[i] <= record_stage[i-1];
    end
  end

  assign record_south = record_stage[2];

  // commands, bank e on even columns
  logic        functional;
  logic [1:0]  read_bank;
  logic [1:0]  write48_bank;
  logic [1:0]  write64_bank;
  logic [7:0]  address48 [2];
  logic [7:0]  address64 [2];
  logic [63:0] wdata64;

  assign functional = advance && !bist_busy;
  assign read_bank = {has_column && column[0], has_column && !column[0]};
  assign write48_bank = {write48 && column48[0], write48 && !column48[0]};
  assign write64_bank = {write64 && column64[0], write64 && !column64[0]};
  // The filled height comes straight from the filler, at the edge that loads
  // the output register, to keep the 64-bit write lag odd.
  assign wdata64 = {fill_height, record_stage[LAG]};

  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign address48[b] = read_bank[b] ? column[8:1] : column48[8:1];
    assign address64[b] = read_bank[b] ? column[8:1] : column64[8:1];
  end

  logic [63:0] rdata64 [2];
  logic [47:0] rdata48 [2];

  hmg_sram64 u_sram64_even (
    .clk       (clk),
    .men       (functional && (read_bank[0] || write64_bank[0])),
    .wen       (write64_bank[0]),
    .ren       (read_bank[0]),
    .addr      (address64[0]),
    .wdata     (wdata64),
    .rdata     (rdata64[0]),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_wdata(bist_wdata)
  );

  hmg_sram64 u_sram64_odd (
    .clk       (clk),
    .men       (functional && (read_bank[1] || write64_bank[1])),
    .wen       (write64_bank[1]),
    .ren       (read_bank[1]),
    .addr      (address64[1]),
    .wdata     (wdata64),
    .rdata     (rdata64[1]),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_wdata(bist_wdata)
  );

  hmg_sram48 u_sram48_even (
    .clk       (clk),
    .men       (functional && (read_bank[0] || write48_bank[0])),
    .wen       (write48_bank[0]),
    .ren       (read_bank[0]),
    .addr      (address48[0]),
    .wdata     (record_above),
    .rdata     (rdata48[0]),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_wdata(bist_wdata[47:0])
  );

  hmg_sram48 u_sram48_odd (
    .clk       (clk),
    .men       (functional && (read_bank[1] || write48_bank[1])),
    .wen       (write48_bank[1]),
    .ren       (read_bank[1]),
    .addr      (address48[1]),
    .wdata     (record_above),
    .rdata     (rdata48[1]),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_wdata(bist_wdata[47:0])
  );

  // capture at the macro pins
  // Each bank's capture registers load only on the advance after that bank
  // was read, so the macro output has a full cycle and no logic in front.
  logic [1:0] read_last;
  logic [1:0] clk_capture;

  always_ff @(posedge clk_pipe or negedge rst_n) begin
    if (!rst_n) begin
      read_last <= '0;
    end else begin
      read_last <= read_bank;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_capture
    hmg_clock_gate u_gate_capture (
      .clk        (clk),
      .enable     ((advance && read_last[b]) || bist_capture),
      .test_enable(test_enable),
      .clk_gated  (clk_capture[b])
    );
  end

  always_ff @(posedge clk_capture[0]) begin
    capture_even64 <= rdata64[0];
    capture_even48 <= rdata48[0];
  end

  always_ff @(posedge clk_capture[1]) begin
    capture_odd64 <= rdata64[1];
    capture_odd48 <= rdata48[1];
  end

  // bank select for the window
  logic [1:0] parity;

  always_ff @(posedge clk_pipe) begin
    parity <= {parity[0], column[0]};
  end

  assign read_data64 = parity[1] ? capture_odd64 : capture_even64;
  assign read_data48 = parity[1] ? capture_odd48 : capture_even48;

endmodule
