logic clk = 1'b0;
logic s_axi_aclk = 1'b0;
logic rst_n = 1'b0;
logic s_axi_aresetn = 1'b0;
logic [47:0] tap_data [4];
logic [3:0] tap_valid = '0;
logic [3:0] hgt_ready = '1;
logic [11:0] s_axi_awaddr = '0;
logic s_axi_awvalid = 1'b0;
logic [31:0] s_axi_wdata = '0;
logic [3:0] s_axi_wstrb = '0;
logic s_axi_wvalid = 1'b0;
logic s_axi_bready = 1'b0;
logic [11:0] s_axi_araddr = '0;
logic s_axi_arvalid = 1'b0;
logic s_axi_rready = 1'b0;
logic pwr_off_req = 1'b0;
logic pwr_good = 1'b1;
logic test_mode = 1'b0;
logic scan_en = 1'b0;
logic [11:0] scan_in = '0;

wire [3:0] tap_ready;
wire [3:0] hgt_valid;
wire [17:0] hgt_data [4];
wire s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid;
wire [1:0] s_axi_bresp, s_axi_rresp;
wire [31:0] s_axi_rdata;
wire irq, pwr_off_ack;
wire [11:0] scan_out;

initial for (int k = 0; k < 4; k++) tap_data[k] = '0;

jadraque_hmg dut (
  .clk(clk), .rst_n(rst_n),
  .tap0_data(tap_data[0]), .tap0_valid(tap_valid[0]), .tap0_ready(tap_ready[0]),
  .tap1_data(tap_data[1]), .tap1_valid(tap_valid[1]), .tap1_ready(tap_ready[1]),
  .tap2_data(tap_data[2]), .tap2_valid(tap_valid[2]), .tap2_ready(tap_ready[2]),
  .tap3_data(tap_data[3]), .tap3_valid(tap_valid[3]), .tap3_ready(tap_ready[3]),
  .hgt0_data(hgt_data[0]), .hgt0_valid(hgt_valid[0]), .hgt0_ready(hgt_ready[0]),
  .hgt1_data(hgt_data[1]), .hgt1_valid(hgt_valid[1]), .hgt1_ready(hgt_ready[1]),
  .hgt2_data(hgt_data[2]), .hgt2_valid(hgt_valid[2]), .hgt2_ready(hgt_ready[2]),
  .hgt3_data(hgt_data[3]), .hgt3_valid(hgt_valid[3]), .hgt3_ready(hgt_ready[3]),
  .s_axi_aclk(s_axi_aclk), .s_axi_aresetn(s_axi_aresetn),
  .s_axi_awaddr(s_axi_awaddr), .s_axi_awvalid(s_axi_awvalid), .s_axi_awready(s_axi_awready),
  .s_axi_wdata(s_axi_wdata), .s_axi_wstrb(s_axi_wstrb), .s_axi_wvalid(s_axi_wvalid),
  .s_axi_wready(s_axi_wready), .s_axi_bresp(s_axi_bresp), .s_axi_bvalid(s_axi_bvalid),
  .s_axi_bready(s_axi_bready), .s_axi_araddr(s_axi_araddr), .s_axi_arvalid(s_axi_arvalid),
  .s_axi_arready(s_axi_arready), .s_axi_rdata(s_axi_rdata), .s_axi_rresp(s_axi_rresp),
  .s_axi_rvalid(s_axi_rvalid), .s_axi_rready(s_axi_rready),
  .irq(irq), .pwr_off_req(pwr_off_req), .pwr_off_ack(pwr_off_ack), .pwr_good(pwr_good),
  .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
);

// register map
localparam logic [11:0] ID = 12'h000;
localparam logic [11:0] CTRL = 12'h004;
localparam logic [11:0] STATUS = 12'h008;
localparam logic [11:0] IRQ_STATUS = 12'h00C;
localparam logic [11:0] IRQ_ENABLE = 12'h010;
localparam logic [11:0] FRAME_HEIGHT = 12'h014;
localparam logic [11:0] BIST_RESULT = 12'h050;
localparam logic [11:0] LANE_COUNT = 12'h060;

localparam logic [31:0] ID_VALUE = 32'h484D_0124;
localparam logic [31:0] ALL_PASSED = 32'h5555_5555;

int errors = 0;

task automatic fail(input string message);
  $display("FAIL: %s at %0d ns", message, $time);
  errors++;
endtask

task automatic report_result;
  if (errors == 0) $display("PASS");
  else $display("FAIL: %0d errors", errors);
  $finish;
endtask

initial begin
  #1ms;
  fail("watchdog");
  report_result();
end

// functional clocks, aclk rising on every other rising edge of clk
localparam realtime CLK_HALF = 3.571ns;
task automatic run_clocks;
  fork
    forever begin
      #CLK_HALF clk = 1'b1;
      s_axi_aclk = ~s_axi_aclk;
      #CLK_HALF clk = 1'b0;
    end
  join_none
endtask

task automatic wait_clk(input int cycles);
  repeat (cycles) @(posedge clk);
endtask

// axi4-lite master, inputs moved 1 ns after the edge and outputs sampled at the edge
localparam int AXI_TIMEOUT = 64;

task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
  int waited = 0;
  logic address_taken, data_taken;
  @(posedge s_axi_aclk) #1ns;
  s_axi_awaddr = address;
  s_axi_awvalid = 1'b1;
  s_axi_wdata = data;
  s_axi_wstrb = 4'hF;
  s_axi_wvalid = 1'b1;
  s_axi_bready = 1'b1;
  while (s_axi_awvalid || s_axi_wvalid) begin
    @(posedge s_axi_aclk);
    address_taken = s_axi_awready === 1'b1;
    data_taken = s_axi_wready === 1'b1;
    #1ns;
    if (address_taken) s_axi_awvalid = 1'b0;
    if (data_taken) s_axi_wvalid = 1'b0;
    if (++waited > AXI_TIMEOUT) begin
      fail($sformatf("no write handshake at 0x%03h", address));
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
    end
  end
  waited = 0;
  do begin
    @(posedge s_axi_aclk);
    if (++waited > AXI_TIMEOUT) begin
      fail($sformatf("no write response at 0x%03h", address));
      break;
    end
  end while (s_axi_bvalid !== 1'b1);
  if (s_axi_bvalid === 1'b1 && s_axi_bresp !== 2'd0)
    fail($sformatf("write of 0x%03h answered %b", address, s_axi_bresp));
  #1ns s_axi_bready = 1'b0;
endtask

task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
  int waited = 0;
  @(posedge s_axi_aclk) #1ns;
  s_axi_araddr = address;
  s_axi_arvalid = 1'b1;
  s_axi_rready = 1'b1;
  do begin
    @(posedge s_axi_aclk);
    if (++waited > AXI_TIMEOUT) begin
      fail($sformatf("no read handshake at 0x%03h", address));
      break;
    end
  end while (s_axi_arready !== 1'b1);
  #1ns s_axi_arvalid = 1'b0;
  waited = 0;
  data = 'x;
  do begin
    @(posedge s_axi_aclk);
    if (++waited > AXI_TIMEOUT) begin
      fail($sformatf("no read data at 0x%03h", address));
      break;
    end
  end while (s_axi_rvalid !== 1'b1);
  if (s_axi_rvalid === 1'b1) begin
    data = s_axi_rdata;
    if (s_axi_rresp !== 2'd0) fail($sformatf("read of 0x%03h answered %b", address, s_axi_rresp));
  end
  #1ns s_axi_rready = 1'b0;
endtask

task automatic expect_read(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask = 32'hFFFF_FFFF);
  logic [31:0] data;
  axi_read(address, data);
  if ((data & mask) !== (value & mask))
    fail($sformatf("0x%03h read 0x%08h, expected 0x%08h under mask 0x%08h", address, data, value, mask));
endtask

// both resets low for 8 aclk cycles, released 1 ns after an edge
task automatic reset_all;
  rst_n = 1'b0;
  s_axi_aresetn = 1'b0;
  repeat (8) @(posedge s_axi_aclk);
  #1ns;
  rst_n = 1'b1;
  s_axi_aresetn = 1'b1;
endtask

// power-up after reset
task automatic wait_power_on;
  wait_irq(32'h8, 16, "power-up");
endtask

// tap words on all four taps, each offered with the given chance in percent
task automatic send_pixels(input int count, input int chance);
  int sent [4] = '{0, 0, 0, 0};
  int cycles = 0;
  while (sent[0] < count || sent[1] < count || sent[2] < count || sent[3] < count) begin
    @(posedge clk);
    for (int k = 0; k < 4; k++)
      if (tap_valid[k] && tap_ready[k] === 1'b1) sent[k]++;
    #1ns;
    for (int k = 0; k < 4; k++) begin
      if (tap_valid[k] && tap_ready[k] !== 1'b1) continue;
      tap_valid[k] = sent[k] < count && $urandom_range(99) < chance;
      tap_data[k] = {$urandom, $urandom};
    end
    if (++cycles > 4 * count + 1000) begin
      fail($sformatf("taps stalled with %0d %0d %0d %0d words sent", sent[0], sent[1], sent[2], sent[3]));
      break;
    end
  end
  tap_valid = '0;
endtask

// poll IRQ_STATUS until all bits of the mask are set, then clear them
task automatic wait_irq(input logic [31:0] mask, input int polls, input string what);
  logic [31:0] data;
  int count = 0;
  do begin
    axi_read(IRQ_STATUS, data);
    if (++count > polls) begin
      fail($sformatf("no %s", what));
      break;
    end
  end while ((data & mask) !== mask);
  axi_write(IRQ_STATUS, mask);
endtask
