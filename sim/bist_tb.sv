`timescale 1ns/1ps

module bist_tb;
  `include "harness.svh"

  localparam int BIST_CYCLES = 5200;

  logic [31:0] data;
  int polls;
  int start_cycle;
  int cycle = 0;

  always @(posedge clk) cycle++;

  initial begin
    run_clocks();
    reset_all();
    wait_power_on();
    expect_read(STATUS, 32'h0000_0001, 32'h0000_01FF);
    expect_read(BIST_RESULT, 32'h0000_0000);

    axi_write(IRQ_ENABLE, 32'h0000_0002);
    axi_write(CTRL, 32'h0000_0010);
    start_cycle = cycle;
    expect_read(STATUS, 32'h0000_0041, 32'h0000_01FF);
    expect_read(BIST_RESULT, 32'h0000_0000);

    // irq rises with IRQ_STATUS.BIST_DONE
    while (irq !== 1'b1 && cycle - start_cycle < BIST_CYCLES + 100) @(posedge clk);
    if (irq !== 1'b1) fail($sformatf("no BIST_DONE within %0d cycles", BIST_CYCLES + 100));
    else $display("BIST done %0d cycles after the command", cycle - start_cycle);

    expect_read(IRQ_STATUS, 32'h0000_0002, 32'h0000_0012);
    expect_read(STATUS, 32'h0000_0001, 32'h0000_01FF);
    axi_read(BIST_RESULT, data);
    $display("BIST_RESULT 0x%08h", data);
    for (int strip = 0; strip < 4; strip++)
      for (int sram = 0; sram < 4; sram++)
        if (data[8 * strip + 2 * sram +: 2] !== 2'd1)
          fail($sformatf("strip %0d sram %0d reports code %b", strip, sram, data[8 * strip + 2 * sram +: 2]));
    report_result();
  end
endmodule
