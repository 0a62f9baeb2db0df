`timescale 1ns/1ps

// a partition's outputs while its rail is off
`define UNKNOWN_OUTPUTS(strip) \
  force dut.strip.bist_done = 1'bx; \
  force dut.strip.bist_fail = 4'bx; \
  force dut.strip.hgt_valid = 1'bx; \
  force dut.strip.hgt_data = 18'bx; \
  force dut.strip.scan_out = 2'bx;

`define RELEASE_OUTPUTS(strip) \
  release dut.strip.bist_done; \
  release dut.strip.bist_fail; \
  release dut.strip.hgt_valid; \
  release dut.strip.hgt_data; \
  release dut.strip.scan_out;

module power_tb;
  `include "harness.svh"

  wire [134:0] outputs = {tap_ready, hgt_valid, hgt_data[0], hgt_data[1], hgt_data[2], hgt_data[3],
                          s_axi_awready, s_axi_wready, s_axi_bresp, s_axi_bvalid, s_axi_arready,
                          s_axi_rdata, s_axi_rresp, s_axi_rvalid, irq, pwr_off_ack, scan_out};

  logic watching = 1'b0;
  logic off = 1'b0;
  int unknown = 0;
  int unclamped = 0;
  int watched = 0;
  int cycles;
  int seed = 3;
  logic [31:0] lanes = 0;

  function automatic string unknown_ports;
    string names = "";
    for (int k = 0; k < 4; k++) begin
      if (^tap_ready[k] === 1'bx) names = {names, $sformatf(" tap%0d_ready", k)};
      if (^hgt_valid[k] === 1'bx) names = {names, $sformatf(" hgt%0d_valid", k)};
      if (^hgt_data[k] === 1'bx) names = {names, $sformatf(" hgt%0d_data", k)};
    end
    if (^{s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid} === 1'bx)
      names = {names, " s_axi_*ready or s_axi_*valid"};
    if (^{s_axi_bresp, s_axi_rresp} === 1'bx) names = {names, " s_axi_bresp or s_axi_rresp"};
    if (^s_axi_rdata === 1'bx) names = {names, " s_axi_rdata"};
    if (^irq === 1'bx) names = {names, " irq"};
    if (^pwr_off_ack === 1'bx) names = {names, " pwr_off_ack"};
    for (int k = 0; k < 12; k++)
      if (^scan_out[k] === 1'bx) names = {names, $sformatf(" scan_out[%0d]", k)};
    return names;
  endfunction

  // every output known at both clk edges while watched, and the clamps closed while off
  always @(clk) if (watching) begin
    watched++;
    if (^outputs === 1'bx) begin
      if (unknown < 8) fail($sformatf("unknown outputs:%s", unknown_ports()));
      unknown++;
    end
    if (off && (tap_ready !== 4'd0 || hgt_valid !== 4'd0 || scan_out[7:0] !== 8'd0 || pwr_off_ack !== 1'b1 ||
                {dut.u_strip0.rst_n, dut.u_strip1.rst_n, dut.u_strip2.rst_n, dut.u_strip3.rst_n} !== 4'd0)) begin
      if (unclamped < 4) fail("partition outputs not clamped or partitions not in reset while off");
      unclamped++;
    end
  end

  // the lanes stall now and then, so that every output FIFO entry is written
  always @(posedge clk) hgt_ready <= #1ns {4{$urandom_range(4) != 0}};

  // heights known whenever valid
  always @(posedge clk)
    for (int k = 0; k < 4; k++)
      if (hgt_valid[k] === 1'b1 && ^hgt_data[k] === 1'bx) begin
        if (unknown < 8) fail($sformatf("hgt%0d_data is %b while valid", k, hgt_data[k]));
        unknown++;
      end

  task automatic read_registers(input logic [31:0] status);
    expect_read(ID, ID_VALUE);
    expect_read(STATUS, status, 32'h0000_01FF);
    expect_read(BIST_RESULT, ALL_PASSED);
    for (int k = 0; k < 4; k++) expect_read(LANE_COUNT + 4 * k, lanes);
  endtask

  // one frame of two rows on every tap, then a flush
  task automatic run_frame;
    axi_write(CTRL, 32'h0000_0001);
    send_pixels(1024, 90);
    wait_clk(20);
    axi_write(CTRL, 32'h0000_0002);
    wait_irq(32'h1, 400, "FLUSH_DONE");
    lanes += 1024;
  endtask

  initial begin
    void'($urandom(seed));
    run_clocks();
    reset_all();
    wait_power_on();

    // results worth keeping through the power cycle
    axi_write(CTRL, 32'h0000_0010);
    wait_irq(32'h2, 2000, "BIST_DONE");
    axi_write(FRAME_HEIGHT, 32'd2);
    axi_write(CTRL, 32'h0000_0008);
    run_frame();
    read_registers(32'h0000_0021);

    // power-down by request
    watching = 1'b1;
    #2.3ns pwr_off_req = 1'b1;
    cycles = 0;
    while (pwr_off_ack !== 1'b1 && cycles < 100) begin
      @(posedge clk);
      cycles++;
    end
    if (pwr_off_ack !== 1'b1) fail("no pwr_off_ack within 100 cycles");
    else $display("pwr_off_ack %0d cycles after the request", cycles);

    // rail off, every partition output unknown
    wait_clk(2);
    #1ns;
    pwr_good = 1'b0;
    `UNKNOWN_OUTPUTS(u_strip0)
    `UNKNOWN_OUTPUTS(u_strip1)
    `UNKNOWN_OUTPUTS(u_strip2)
    `UNKNOWN_OUTPUTS(u_strip3)
    off = 1'b1;
    read_registers(32'h0000_00A2);
    expect_read(IRQ_STATUS, 32'h0000_0024, 32'h0000_0024);
    axi_write(CTRL, 32'h0000_0001);
    expect_read(IRQ_STATUS, 32'h0000_0010, 32'h0000_0010);
    wait_clk(200);

    // rail back, then the request released
    off = 1'b0;
    pwr_good = 1'b1;
    `RELEASE_OUTPUTS(u_strip0)
    `RELEASE_OUTPUTS(u_strip1)
    `RELEASE_OUTPUTS(u_strip2)
    `RELEASE_OUTPUTS(u_strip3)
    wait_clk(10);
    #2.3ns pwr_off_req = 1'b0;
    wait_irq(32'h8, 16, "power-up");
    if (pwr_off_ack !== 1'b0) fail("pwr_off_ack still high after power-up");
    read_registers(32'h0000_0021);

    // the partitions work again
    run_frame();
    read_registers(32'h0000_0021);
    watching = 1'b0;
    $display("%0d edges watched, %0d with unknown outputs, %0d unclamped", watched, unknown, unclamped);
    report_result();
  end
endmodule
