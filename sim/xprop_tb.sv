`timescale 1ns/1ps

module xprop_tb;
  `include "harness.svh"

  wire [14:0] control = {tap_ready, hgt_valid, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready,
                         s_axi_rvalid, pwr_off_ack, irq};

  function automatic string control_name(input int bit_index);
    case (bit_index)
      0: return "irq";
      1: return "pwr_off_ack";
      2: return "s_axi_rvalid";
      3: return "s_axi_arready";
      4: return "s_axi_bvalid";
      5: return "s_axi_wready";
      6: return "s_axi_awready";
      7, 8, 9, 10: return $sformatf("hgt%0d_valid", bit_index - 7);
      default: return $sformatf("tap%0d_ready", bit_index - 11);
    endcase
  endfunction

  logic checking = 1'b0;
  int unknown = 0;
  int cycles = 0;
  int heights = 0;
  int seed = 7;

  // every control output known at every clk edge from the end of reset on
  always @(posedge clk) if (checking) begin
    cycles++;
    for (int bit_index = 0; bit_index < 15; bit_index++)
      if (control[bit_index] !== 1'b0 && control[bit_index] !== 1'b1) begin
        if (unknown < 8) fail($sformatf("%s is %b", control_name(bit_index), control[bit_index]));
        unknown++;
      end
    for (int k = 0; k < 4; k++)
      if (hgt_valid[k] === 1'b1) begin
        if (^hgt_data[k] === 1'bx) fail($sformatf("hgt%0d_data is %b while valid", k, hgt_data[k]));
        if (hgt_ready[k]) heights++;
      end
  end

  // the lanes stall now and then
  always @(posedge clk) hgt_ready <= #1ns {4{$urandom_range(9) != 0}};

  initial begin
    void'($urandom(seed));
    run_clocks();
    reset_all();
    checking = 1'b1;
    wait_power_on();
    axi_write(IRQ_ENABLE, 32'h0000_003F);
    axi_write(FRAME_HEIGHT, 32'd2);
    axi_write(CTRL, 32'h0000_0008);
    axi_write(CTRL, 32'h0000_0001);
    expect_read(STATUS, 32'h0000_0015, 32'h0000_01FF);
    send_pixels(600, 80);
    wait_clk(100);
    $display("%0d cycles checked, %0d heights delivered, %0d unknown control bits", cycles, heights, unknown);
    if (heights == 0) fail("no height was delivered");
    report_result();
  end
endmodule
