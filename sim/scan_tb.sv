`timescale 1ns/1ps

module scan_tb;
  `include "harness.svh"

  localparam realtime SHIFT_HALF = 20ns;
  localparam int CHAINS = 12;
  localparam int MAX_LENGTH = 2000;
  localparam int CHECKED = 256;

  int length [CHAINS];
  int checked [CHAINS];
  int wrong [CHAINS];
  logic [CHAINS-1:0] pattern [MAX_LENGTH + CHECKED + 1];
  int shifts;
  int longest = 0;
  int seed = 1;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      int flops = 0;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), flops) || flops < 1 || flops > MAX_LENGTH) begin
        fail($sformatf("no length for chain %0d", chain));
        report_result();
      end
      length[chain] = flops;
      if (flops > longest) longest = flops;
      checked[chain] = 0;
      wrong[chain] = 0;
    end
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // shift mode with every reset held off by the pins
    test_mode = 1'b1;
    scan_en = 1'b1;
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    pwr_good = 1'b1;

    // 256 bits or more leave every chain once it is full, and each of them has passed every flop
    shifts = longest + CHECKED;
    for (int cycle = 0; cycle < shifts; cycle++) pattern[cycle] = $urandom;
    scan_in = pattern[0];
    for (int cycle = 0; cycle < shifts; cycle++) begin
      #SHIFT_HALF;
      clk = 1'b1;
      s_axi_aclk = 1'b1;
      #SHIFT_HALF;
      clk = 1'b0;
      s_axi_aclk = 1'b0;

      // after cycle + 1 edges, chain k shows the bit applied before edge cycle + 2 - length
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle + 1 >= length[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== pattern[cycle + 1 - length[chain]][chain]) begin
            if (wrong[chain] < 4)
              fail($sformatf("chain %0d shift %0d gave %b for %b", chain, cycle + 1, scan_out[chain],
                             pattern[cycle + 1 - length[chain]][chain]));
            wrong[chain]++;
          end
        end
      end
      scan_in = pattern[cycle + 1];
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d: %4d flops, %4d bits checked, %4d wrong", chain, length[chain], checked[chain], wrong[chain]);
      if (checked[chain] < CHECKED) fail($sformatf("chain %0d gave only %0d bits", chain, checked[chain]));
    end
    report_result();
  end
endmodule
