`timescale 1ns/1ps

module reset_crossing_tb;
  `include "harness.svh"

  localparam longint CLK_PS = 7142;
  localparam longint ACLK_PS = 14284;
  localparam longint RISE_PS = 3571;
  localparam int POINTS = 8;
  localparam int FRAME_WORDS = 1024;
  localparam logic [11:0] DIS_MAX = 12'h018;
  localparam logic [11:0] MOD_MIN = 12'h01C;
  localparam logic [11:0] LAP_MAX0 = 12'h020;
  localparam logic [11:0] LAP_MAX1 = 12'h024;
  localparam logic [11:0] COEF0 = 12'h030;
  localparam logic [11:0] COEF1 = 12'h040;

  // nets between the domains
  // A net launched by clk registers must move only at a rising edge of clk, and one launched
  // by s_axi_aclk registers only at a rising edge of s_axi_aclk, because the other domain
  // samples them as timed data.
  localparam int NETS = 19;
  localparam int FROM_CLK = 9;

  string net_name [NETS] = '{"reg_frame_height", "reg_dis_max", "reg_mod_min", "reg_lap_max0",
    "reg_lap_max1", "reg_coef0", "reg_coef1", "apply_pending", "command_level", "event_level",
    "bist_result", "bist_busy", "lane_count", "running", "pwr_off_ack", "stream", "cfg_loaded",
    "off_request", "core_rst_n"};
  int moves [NETS];
  int off_edge [NETS];
  bit watching = 1'b0;

  initial
    foreach (off_edge[net]) begin
      moves[net] = 0;
      off_edge[net] = 0;
    end

  task automatic crossing(input int net);
    longint at_ps;
    longint offset_ps;
    bit from_clk;
    if (watching) begin
      moves[net]++;
      from_clk = net >= FROM_CLK;
      at_ps = longint'($realtime * 1000.0);
      offset_ps = (at_ps - RISE_PS) % (from_clk ? CLK_PS : ACLK_PS);
      if (offset_ps != 0) begin
        if (off_edge[net] == 0)
          fail($sformatf("dut.%0s moved off a %0s edge by %0.3f ns", net_name[net],
                         from_clk ? "clk" : "s_axi_aclk", offset_ps / 1000.0));
        off_edge[net]++;
      end
    end
  endtask

  always @(dut.reg_frame_height) crossing(0);
  always @(dut.reg_dis_max) crossing(1);
  always @(dut.reg_mod_min) crossing(2);
  always @(dut.reg_lap_max0) crossing(3);
  always @(dut.reg_lap_max1) crossing(4);
  always @(dut.reg_coef0) crossing(5);
  always @(dut.reg_coef1) crossing(6);
  always @(dut.apply_pending) crossing(7);
  always @(dut.command_level) crossing(8);
  always @(dut.event_level) crossing(9);
  always @(dut.bist_result) crossing(10);
  always @(dut.bist_busy) crossing(11);
  always @(dut.lane_count) crossing(12);
  always @(dut.running) crossing(13);
  always @(dut.pwr_off_ack) crossing(14);
  always @(dut.stream) crossing(15);
  always @(dut.cfg_loaded) crossing(16);
  always @(dut.off_request) crossing(17);
  always @(dut.core_rst_n) crossing(18);

  // write side of the register file
  // The write enable and the write terms of the registers that the core reads must move only at a
  // rising edge of s_axi_aclk. A move at the instant s_axi_aresetn falls would let one capture
  // split a register.
  localparam int WRITE_NETS = 7;

  string write_name [WRITE_NETS] = '{"write_accept", "write_word", "write_data", "write_mask", "issued",
    "apply_bit", "irq_clear"};
  int write_moves [WRITE_NETS];
  int write_off_edge [WRITE_NETS];
  int write_at_fall [WRITE_NETS];
  realtime aresetn_fall_time = -1.0;

  initial
    foreach (write_moves[net]) begin
      write_moves[net] = 0;
      write_off_edge[net] = 0;
      write_at_fall[net] = 0;
    end

  always @(negedge s_axi_aresetn) aresetn_fall_time = $realtime;

  task automatic write_side(input int net);
    longint at_ps;
    if (watching) begin
      write_moves[net]++;
      at_ps = longint'($realtime * 1000.0);
      if ((at_ps - RISE_PS) % ACLK_PS != 0) begin
        if ($realtime == aresetn_fall_time) begin
          if (write_at_fall[net] == 0)
            fail($sformatf("dut.u_regfile.%0s moved at the fall of s_axi_aresetn", write_name[net]));
          write_at_fall[net]++;
        end else begin
          if (write_off_edge[net] == 0)
            fail($sformatf("dut.u_regfile.%0s moved off an s_axi_aclk edge by %0.3f ns", write_name[net],
                           ((at_ps - RISE_PS) % ACLK_PS) / 1000.0));
          write_off_edge[net]++;
        end
      end
    end
  endtask

  always @(dut.u_regfile.write_accept) write_side(0);
  always @(dut.u_regfile.write_word) write_side(1);
  always @(dut.u_regfile.write_data) write_side(2);
  always @(dut.u_regfile.write_mask) write_side(3);
  always @(dut.u_regfile.issued) write_side(4);
  always @(dut.u_regfile.apply_bit) write_side(5);
  always @(dut.u_regfile.irq_clear) write_side(6);

  // A write offered with both readies high and cut by s_axi_aresetn a little before the edge that
  // would complete it, with the address taken one edge earlier when address_first is set.
  task automatic write_cut(input logic [11:0] address, input logic [31:0] data, input int before_ps,
                           input bit address_first);
    @(posedge s_axi_aclk) #1ns;
    if (s_axi_awready !== 1'b1 || s_axi_wready !== 1'b1)
      fail($sformatf("write cut at 0x%03h: readies %b%b before the trial", address, s_axi_awready, s_axi_wready));
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_bready = 1'b1;
    if (address_first) begin
      @(posedge s_axi_aclk) #1ns;
      s_axi_awvalid = 1'b0;
    end
    s_axi_wvalid = 1'b1;
    #((ACLK_PS - 1000 - before_ps) / 1000.0);
    s_axi_aresetn = 1'b0;
    @(posedge s_axi_aclk) #1ns;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    repeat (2) @(posedge s_axi_aclk);
    #1ns s_axi_aresetn = 1'b1;
    repeat (5) @(posedge s_axi_aclk);
  endtask

  // taps offer a word on every cycle up to the limit
  int feed_limit = 0;
  int fed [4] = '{0, 0, 0, 0};

  always @(posedge clk) begin
    for (int k = 0; k < 4; k++)
      if (tap_valid[k] && tap_ready[k] === 1'b1) fed[k]++;
    #1ns;
    for (int k = 0; k < 4; k++) begin
      tap_valid[k] = fed[k] < feed_limit;
      tap_data[k] = {$urandom, $urandom};
    end
  end

  task automatic feed_restart(input int limit);
    feed_limit = 0;
    @(posedge clk) #2ns;
    fed = '{0, 0, 0, 0};
    feed_limit = limit;
  endtask

  task automatic wait_fed(input int count, input string what);
    int cycles = 0;
    while ((fed[0] < count || fed[1] < count || fed[2] < count || fed[3] < count) && cycles < 4 * count + 1000) begin
      @(posedge clk);
      cycles++;
    end
    if (cycles >= 4 * count + 1000)
      fail($sformatf("%s: taps took %0d %0d %0d %0d of %0d words", what, fed[0], fed[1], fed[2], fed[3], count));
  endtask

  task automatic wait_status(input logic [31:0] value, input logic [31:0] mask, input string what);
    logic [31:0] data;
    int polls = 0;
    do begin
      axi_read(STATUS, data);
      polls++;
    end while ((data & mask) !== (value & mask) && polls < 2000);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: STATUS 0x%08h, waited for 0x%08h under 0x%08h", what, data, value, mask));
  endtask

  // a reset pin moves at one of eight points across an aclk period
  task automatic sweep_point(input int point);
    @(posedge s_axi_aclk);
    #(ACLK_PS * ((point % POINTS) + 0.5) / POINTS / 1000.0);
  endtask

  task automatic core_reset_pulse(input int point);
    sweep_point(point);
    rst_n = 1'b0;
    wait_clk(8 + point);
    sweep_point(3 * point + 1);
    rst_n = 1'b1;
  endtask

  task automatic register_reset_pulse(input int point);
    sweep_point(point);
    s_axi_aresetn = 1'b0;
    repeat (3 + point % 3) @(posedge s_axi_aclk);
    sweep_point(5 * point + 3);
    s_axi_aresetn = 1'b1;
    repeat (4) @(posedge s_axi_aclk);
  endtask

  // pulses across exactly one edge of their clock
  task automatic core_reset_one_edge(input bit on_aclk_edge);
    @(posedge s_axi_aclk);
    if (on_aclk_edge)
      @(posedge clk);
    #1ns rst_n = 1'b0;
    @(posedge clk) #1ns rst_n = 1'b1;
  endtask

  task automatic register_reset_one_edge;
    @(posedge s_axi_aclk) #1ns s_axi_aresetn = 1'b0;
    @(posedge s_axi_aclk) #1ns s_axi_aresetn = 1'b1;
    repeat (4) @(posedge s_axi_aclk);
  endtask

  // every configuration register away from its reset value, so that a register reset moves it
  task automatic start_stream;
    axi_write(MOD_MIN, 32'h2020);
    axi_write(LAP_MAX0, 32'h0800);
    axi_write(LAP_MAX1, 32'h0900);
    axi_write(COEF0, 32'h0010);
    axi_write(COEF1, 32'h0020);
    axi_write(FRAME_HEIGHT, 32'd2);
    axi_write(CTRL, 32'h08);
    axi_write(CTRL, 32'h01);
    wait_status(32'h05, 32'h0D, "stream start");
  endtask

  logic [15:0] shadow;
  int outcomes [2] = '{0, 0};
  int cut_before_ps [4] = '{100, 300, 1000, 3000};

  initial begin
    run_clocks();
    reset_all();
    watching = 1'b1;
    wait_power_on();

    // configuration, interrupt and CTRL writes cut by s_axi_aresetn
    foreach (cut_before_ps[cut]) begin
      write_cut(DIS_MAX, 32'hA5A5, cut_before_ps[cut], cut % 2);
      expect_read(DIS_MAX, 32'h0200, 32'hFFFF);
      write_cut(IRQ_ENABLE, 32'h3F, cut_before_ps[cut], cut % 2);
      expect_read(IRQ_ENABLE, 32'h0, 32'h3F);
      write_cut(CTRL, 32'h08, cut_before_ps[cut], (cut + 1) % 2);
      expect_read(STATUS, 32'h0, 32'h10);
    end

    // rst_n in BIST
    for (int point = 0; point < POINTS; point++) begin
      axi_write(IRQ_STATUS, 32'h3F);
      axi_write(CTRL, 32'h10);
      wait_clk(60 + 37 * point);
      core_reset_pulse(point);
      wait_power_on();
      expect_read(BIST_RESULT, 32'hFFFF_FFFF, 32'hFFFF_FFFF);
      expect_read(IRQ_STATUS, 32'h02, 32'h02);
    end
    for (int phase = 0; phase < 2; phase++) begin
      axi_write(IRQ_STATUS, 32'h3F);
      axi_write(CTRL, 32'h10);
      wait_clk(100);
      core_reset_one_edge(phase);
      wait_power_on();
      expect_read(BIST_RESULT, 32'hFFFF_FFFF, 32'hFFFF_FFFF);
      expect_read(IRQ_STATUS, 32'h02, 32'h02);
    end

    // s_axi_aresetn in BIST
    axi_write(CTRL, 32'h10);
    wait_status(32'h41, 32'h41, "BIST start");
    for (int point = 0; point < POINTS; point++) begin
      wait_clk(40);
      register_reset_pulse(point);
    end
    wait_clk(40);
    register_reset_one_edge();
    wait_status(32'h01, 32'h41, "BIST across register resets");
    expect_read(BIST_RESULT, ALL_PASSED, 32'hFFFF_FFFF);

    // rst_n with a power-off request standing
    pwr_off_req = 1'b1;
    wait_status(32'h02, 32'h02, "power-off");
    core_reset_pulse(5);
    wait_clk(40);
    pwr_off_req = 1'b0;
    wait_power_on();

    // rst_n in traffic
    for (int point = 0; point < POINTS; point++) begin
      start_stream();
      feed_restart(4 * FRAME_WORDS);
      wait_clk(300 + 50 * point);
      core_reset_pulse(point);
      feed_limit = 0;
      wait_power_on();
    end

    // s_axi_aresetn in traffic
    start_stream();
    feed_restart(4 * FRAME_WORDS);
    for (int point = 0; point < POINTS; point++) begin
      wait_clk(30);
      register_reset_pulse(point);
    end
    wait_clk(30);
    register_reset_one_edge();
    feed_limit = 0;
    axi_write(CTRL, 32'h04);
    wait_status(32'h01, 32'h10F, "ABORT after traffic");

    // s_axi_aresetn around a frame start with APPLY pending, one frame a trial
    axi_write(DIS_MAX, 32'h0200);
    start_stream();
    feed_restart(FRAME_WORDS);
    shadow = 16'h0200;
    for (int trial = 0; trial < POINTS; trial++) begin
      wait_fed((trial + 1) * FRAME_WORDS, "frame before the trial");
      axi_write(FRAME_HEIGHT, 32'd2);
      axi_write(DIS_MAX, 32'h0300 + trial);
      axi_write(CTRL, 32'h08);
      fork
        begin
          repeat (4) @(posedge s_axi_aclk);
          feed_limit = (trial + 2) * FRAME_WORDS;
        end
        begin
          repeat (trial / 2) @(posedge s_axi_aclk);
          register_reset_pulse(trial * 3);
        end
      join
      wait_fed((trial + 1) * FRAME_WORDS + 64, "frame of the trial");
      if (dut.cfg_dis_max == 16'h0300 + trial) outcomes[1]++;
      else if (dut.cfg_dis_max == shadow) outcomes[0]++;
      else fail($sformatf("trial %0d: shadow DIS_MAX 0x%04h is neither configuration", trial, dut.cfg_dis_max));
      if (dut.cfg_frame_height !== 12'd2)
        fail($sformatf("trial %0d: shadow FRAME_HEIGHT %0d", trial, dut.cfg_frame_height));
      shadow = dut.cfg_dis_max;
    end
    feed_limit = 0;
    axi_write(CTRL, 32'h04);
    wait_status(32'h01, 32'h10F, "ABORT after the frame starts");
    $display("frame start trials: %0d applied, %0d with the shadow kept", outcomes[1], outcomes[0]);
    if (outcomes[0] == 0 || outcomes[1] == 0)
      fail("frame start trials do not straddle the shadow load");

    watching = 1'b0;
    foreach (off_edge[net]) begin
      $display("dut.%0s moved %0d times", net_name[net], moves[net]);
      if (moves[net] == 0)
        fail($sformatf("dut.%0s never moved", net_name[net]));
      if (off_edge[net] > 0)
        $display("FAIL: dut.%0s moved off its clock edge %0d times", net_name[net], off_edge[net]);
    end
    foreach (write_moves[net]) begin
      $display("dut.u_regfile.%0s moved %0d times, %0d at a fall of s_axi_aresetn, %0d otherwise off an edge",
               write_name[net], write_moves[net], write_at_fall[net], write_off_edge[net]);
      if (write_moves[net] == 0)
        fail($sformatf("dut.u_regfile.%0s never moved", write_name[net]));
    end
    report_result();
  end
endmodule
