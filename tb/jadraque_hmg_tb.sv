`timescale 1ns/1ps

module jadraque_hmg_tb;

  import hmg_pkg::*;
  import hmg_model_pkg::*;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] REG_FRAME_HEIGHT = 12'h014;
  localparam logic [11:0] REG_DIS_MAX = 12'h018;
  localparam logic [11:0] REG_MOD_MIN = 12'h01C;
  localparam logic [11:0] REG_LAP_MAX0 = 12'h020;
  localparam logic [11:0] REG_LAP_MAX1 = 12'h024;
  localparam logic [11:0] REG_COEF0 = 12'h030;
  localparam logic [11:0] REG_COEF1 = 12'h040;
  localparam logic [11:0] REG_BIST_RESULT = 12'h050;
  localparam logic [11:0] REG_LANE_COUNT = 12'h060;

  // commands
  localparam logic [31:0] CMD_START = 32'h01;
  localparam logic [31:0] CMD_FLUSH = 32'h02;
  localparam logic [31:0] CMD_ABORT = 32'h04;
  localparam logic [31:0] CMD_APPLY = 32'h08;
  localparam logic [31:0] CMD_BIST = 32'h10;

  // status bits and stream codes
  localparam int ST_RUNNING = 0;
  localparam int ST_PWR_OFF = 1;
  localparam int ST_APPLY_PENDING = 4;
  localparam int ST_CFG_LOADED = 5;
  localparam int ST_BIST_BUSY = 6;
  localparam int ST_PWR_REQ = 7;
  localparam int ST_CORE_RESET = 8;
  localparam logic [31:0] STREAM_MASK = 32'h0C;
  localparam logic [31:0] STREAM_STOPPED = 32'h00;
  localparam logic [31:0] STREAM_RUN = 32'h04;
  localparam logic [31:0] STREAM_DRAIN = 32'h08;

  // interrupt bits
  localparam int IRQ_FLUSH_DONE = 0;
  localparam int IRQ_BIST_DONE = 1;
  localparam int IRQ_PWR_OFF = 2;
  localparam int IRQ_PWR_ON = 3;
  localparam int IRQ_CMD_ERROR = 4;
  localparam int IRQ_PWR_REQ = 5;

  localparam logic [31:0] BIST_ALL_PASS = 32'h5555_5555;
  localparam logic [31:0] BIST_ALL_ABORTED = 32'hFFFF_FFFF;
  localparam int BIST_CYCLES = 5200;

  // frame styles
  localparam int STYLE_SMOOTH = 0;
  localparam int STYLE_EDGES = 1;
  localparam int STYLE_RANDOM = 2;
  localparam int STYLE_POSITION = 3;
  localparam int STYLE_BOUNDS = 4;

  localparam int FOREVER = 32'h7FFF_FFFF;

  // EXOKAY never comes from this slave, so it marks a transfer that got no response
  localparam logic [1:0] NO_RESPONSE = 2'b11;

  real period_ns = 7.142;
  string test_name = "workload";
  int seed = 1;

  // design ports
  logic clk = 1'b0;
  logic s_axi_aclk = 1'b0;
  logic rst_n = 1'b0;
  logic s_axi_aresetn = 1'b0;
  tap_word_t tap_data [STRIPS];
  logic [STRIPS-1:0] tap_valid = '0;
  wire [STRIPS-1:0] tap_ready;
  wire [HEIGHT_BITS-1:0] hgt_data [STRIPS];
  wire [STRIPS-1:0] hgt_valid;
  logic [STRIPS-1:0] hgt_ready = '0;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 1'b0;
  wire s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  wire s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 1'b0;
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  wire irq;
  logic pwr_off_req = 1'b0;
  wire pwr_off_ack;
  logic pwr_good = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [11:0] scan_in = '0;
  wire [11:0] scan_out;

  jadraque_hmg dut (
    .clk(clk),
    .rst_n(rst_n),
    .tap0_data(tap_data[0]),
    .tap0_valid(tap_valid[0]),
    .tap0_ready(tap_ready[0]),
    .tap1_data(tap_data[1]),
    .tap1_valid(tap_valid[1]),
    .tap1_ready(tap_ready[1]),
    .tap2_data(tap_data[2]),
    .tap2_valid(tap_valid[2]),
    .tap2_ready(tap_ready[2]),
    .tap3_data(tap_data[3]),
    .tap3_valid(tap_valid[3]),
    .tap3_ready(tap_ready[3]),
    .hgt0_data(hgt_data[0]),
    .hgt0_valid(hgt_valid[0]),
    .hgt0_ready(hgt_ready[0]),
    .hgt1_data(hgt_data[1]),
    .hgt1_valid(hgt_valid[1]),
    .hgt1_ready(hgt_ready[1]),
    .hgt2_data(hgt_data[2]),
    .hgt2_valid(hgt_valid[2]),
    .hgt2_ready(hgt_ready[2]),
    .hgt3_data(hgt_data[3]),
    .hgt3_valid(hgt_valid[3]),
    .hgt3_ready(hgt_ready[3]),
    .s_axi_aclk(s_axi_aclk),
    .s_axi_aresetn(s_axi_aresetn),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .irq(irq),
    .pwr_off_req(pwr_off_req),
    .pwr_off_ack(pwr_off_ack),
    .pwr_good(pwr_good),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks and edge counts
  // s_axi_aclk toggles in the same statement group as the rising edge of clk, so both clocks
  // rise in one time step. The edge counts change before the edges, so every process woken by
  // an edge reads that edge's number.
  longint clk_cycle = 0;
  longint aclk_cycle = 0;
  realtime clk_rise_time = 0.0;
  realtime aclk_rise_time = 0.0;
  bit axi_live = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk_cycle++;
      clk_rise_time = $realtime;
      if (!s_axi_aclk) begin
        aclk_cycle++;
        aclk_rise_time = $realtime;
        axi_live = s_axi_aresetn;
      end
      clk = 1'b1;
      s_axi_aclk = ~s_axi_aclk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // Tasks called from initial blocks drive the design a fifth of a period after the edge,
  // because Verilator turns their nonblocking assignments into blocking ones and the design
  // would then see the new value on the same edge.
  task automatic settle();
    if ($realtime < clk_rise_time + period_ns / 5.0)
      #(clk_rise_time + period_ns / 5.0 - $realtime);
  endtask

  // drive in the cycle that ends with edge at_edge, or at once if it has begun
  task automatic wait_aclk_before(input longint at_edge);
    while (aclk_cycle < at_edge - 1)
      @(posedge s_axi_aclk);
    settle();
  endtask

  // s_axi_aclk rises on the odd clk edges
  function automatic longint aclk_edges_by(input longint clk_edge);
    return (clk_edge + 1) / 2;
  endfunction

  // reset edges
  // The core enters reset just after the second clk edge after rst_n falls and leaves it just
  // after the third edge after rst_n rises. A process woken by an edge sees both one edge later.
  longint rst_fall_cycle = 0;
  longint rst_rise_cycle = FOREVER;
  longint aresetn_fall_edge = -8;

  always @(negedge rst_n) begin
    rst_fall_cycle = clk_cycle;
    rst_rise_cycle = FOREVER;
  end

  always @(posedge rst_n)
    rst_rise_cycle = clk_cycle;

  always @(negedge s_axi_aresetn)
    aresetn_fall_edge = aclk_cycle + 1;

  // no AXI ready or valid output rises from the fall of s_axi_aresetn to edge R3 of its release
  longint axi_closed_until = -1;

  always @(negedge s_axi_aresetn)
    axi_closed_until = FOREVER;

  always @(posedge s_axi_aresetn)
    axi_closed_until = aclk_cycle + 4;

  function automatic bit core_held();
    return clk_cycle >= rst_fall_cycle + 3 && clk_cycle < rst_rise_cycle + 4;
  endfunction

  // last aclk edge at which read data taken from STATUS still show CORE_RESET unchanged
  function automatic longint core_reset_rise_edge();
    return aclk_edges_by(rst_fall_cycle + 2) + 2;
  endfunction

  function automatic longint core_reset_fall_edge();
    return aclk_edges_by(rst_rise_cycle + 3) + 3;
  endfunction

  // verdict
  int errors = 0;
  bit checks_on = 1'b0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (errors >= 20) begin
      $display("BENCH FAIL (%0d errors)", errors);
      $finish;
    end
  endfunction

  // tap sources
  tap_word_t tap_queue [STRIPS][$];
  int tap_sent [STRIPS];
  int tap_allow [STRIPS];
  int tap_limit [STRIPS];
  longint tap_start_cycle [STRIPS];
  int tap_gap_pct [STRIPS];
  int tap_gap_max [STRIPS];
  int tap_gap_left [STRIPS];
  int tap_drops [STRIPS];
  bit tap_ready_before [STRIPS];
  bit taps_must_idle = 1'b0;

  initial begin
    for (int k = 0; k < STRIPS; k++) begin
      tap_data[k] = '0;
      tap_sent[k] = 0;
      tap_allow[k] = FOREVER;
      tap_limit[k] = FOREVER;
      tap_start_cycle[k] = 0;
      tap_gap_pct[k] = 0;
      tap_gap_max[k] = 1;
      tap_gap_left[k] = 0;
      tap_drops[k] = 0;
      tap_ready_before[k] = 1'b0;
    end
  end

  always @(posedge clk) begin
    for (int k = 0; k < STRIPS; k++) begin
      bit offer;

      // ready rules
      if (checks_on && tap_ready[k] && (core_held() || taps_must_idle))
        fail($sformatf("tap %0d ready while it must be low", k));

      // accepted word
      if (checks_on && rst_n && tap_valid[k] && tap_ready[k] && !taps_must_idle) begin
        if (tap_queue[k].size() == 0) begin
          fail($sformatf("tap %0d accepted a word the source never offered", k));
        end else begin
          void'(tap_queue[k].pop_front());
          tap_sent[k]++;
          if (tap_sent[k] > tap_limit[k])
            fail($sformatf("tap %0d accepted word %0d beyond the end of the frame in progress",
                           k, tap_sent[k]));
        end
      end

      // ready drops while the source still has words
      if (tap_ready_before[k] && !tap_ready[k] && rst_n && tap_queue[k].size() > 0
          && tap_sent[k] < tap_allow[k] && clk_cycle > tap_start_cycle[k])
        tap_drops[k]++;
      tap_ready_before[k] = tap_ready[k];

      // next offer
      offer = tap_queue[k].size() > 0 && tap_sent[k] < tap_allow[k]
              && clk_cycle >= tap_start_cycle[k];
      if (offer && tap_gap_pct[k] > 0) begin
        if (tap_gap_left[k] > 0) begin
          tap_gap_left[k]--;
          offer = 1'b0;
        end else if ($urandom_range(99) < tap_gap_pct[k]) begin
          tap_gap_left[k] = $urandom_range(tap_gap_max[k] - 1);
          offer = 1'b0;
        end
      end
      tap_valid[k] <= offer;
      if (offer)
        tap_data[k] <= tap_queue[k][0];
    end
  end

  // lane sinks and scoreboard
  height_word_t expect_queue [STRIPS][$];
  int expect_tag [STRIPS][$];
  int lane_received [STRIPS];
  int lane_ready_pct [STRIPS];
  int lane_stall_pct [STRIPS];
  int lane_stall_left [STRIPS];
  bit lane_hold [STRIPS];
  bit lane_waiting [STRIPS];
  height_word_t lane_waiting_data [STRIPS];
  longint window_first = -1;
  longint window_last = -1;
  longint window_heights = 0;
  longint window_full_cycles = 0;
  longint last_height_cycle = 0;

  // heights of this frame are kept aside rather than compared
  int capture_frame = -1;
  height_word_t captured [STRIPS][$];

  initial begin
    for (int k = 0; k < STRIPS; k++) begin
      lane_received[k] = 0;
      lane_ready_pct[k] = 100;
      lane_stall_pct[k] = 0;
      lane_stall_left[k] = 0;
      lane_hold[k] = 1'b0;
      lane_waiting[k] = 1'b0;
    end
  end

  function automatic string tag_text(int tag);
    return $sformatf("frame %0d row %0d column %0d", tag >> 21, (tag >> 9) & 12'hFFF, tag & 9'h1FF);
  endfunction

  always @(posedge clk) begin
    int moved;
    moved = 0;
    for (int k = 0; k < STRIPS; k++) begin
      bit next_ready;

      if (!checks_on || !rst_n) begin
        lane_waiting[k] = 1'b0;
      end else begin
        if (lane_waiting[k] && (!hgt_valid[k] || hgt_data[k] != lane_waiting_data[k]))
          fail($sformatf("lane %0d changed a waiting word %05h", k, lane_waiting_data[k]));

        if (hgt_valid[k] && hgt_ready[k]) begin
          moved++;
          lane_received[k]++;
          last_height_cycle = clk_cycle;
          if (expect_queue[k].size() == 0) begin
            fail($sformatf("lane %0d delivered unexpected height %05h", k, hgt_data[k]));
          end else begin
            height_word_t expected;
            int tag;
            expected = expect_queue[k].pop_front();
            tag = expect_tag[k].pop_front();
            if ((tag >> 21) == capture_frame)
              captured[k].push_back(hgt_data[k]);
            else if (hgt_data[k] !== expected)
              fail($sformatf("lane %0d %s: expected %05h, got %05h", k, tag_text(tag),
                             expected, hgt_data[k]));
          end
        end
        lane_waiting[k] = hgt_valid[k] && !hgt_ready[k];
        lane_waiting_data[k] = hgt_data[k];
      end

      // downstream ready
      if (lane_stall_left[k] > 0) begin
        lane_stall_left[k]--;
        next_ready = 1'b0;
      end else if (lane_stall_pct[k] > 0 && $urandom_range(999) < lane_stall_pct[k]) begin
        lane_stall_left[k] = 10 + $urandom_range(90);
        next_ready = 1'b0;
      end else begin
        next_ready = lane_ready_pct[k] >= 100 || $urandom_range(99) < lane_ready_pct[k];
      end
      hgt_ready[k] <= next_ready && !lane_hold[k];
    end

    if (clk_cycle > window_first && clk_cycle <= window_last && window_first >= 0) begin
      window_heights += moved;
      if (moved == STRIPS)
        window_full_cycles++;
    end
  end

  // axi4-lite protocol while in reset
  always @(posedge s_axi_aclk) begin
    if (checks_on && !s_axi_aresetn
        && (s_axi_awready || s_axi_wready || s_axi_bvalid || s_axi_arready || s_axi_rvalid))
      fail("AXI ready or valid high while s_axi_aresetn is low");
  end

  // the ready and valid outputs clear with s_axi_aresetn itself, before the next edge
  always @(negedge s_axi_aresetn) begin
    #(period_ns / 20.0);
    if (checks_on && (s_axi_awready || s_axi_wready || s_axi_bvalid || s_axi_arready || s_axi_rvalid))
      fail("AXI ready or valid still high after s_axi_aresetn fell");
  end

  // pins sampled on the edges around the latest reset, index 0 being the first edge after it
  logic [STRIPS-1:0] ready_at [3];
  logic [STRIPS-1:0] valid_at [3];
  logic ack_at [3];
  logic irq_at [4];

  always @(posedge clk) begin
    if (clk_cycle > rst_fall_cycle && clk_cycle <= rst_fall_cycle + 3) begin
      ready_at[clk_cycle - rst_fall_cycle - 1] = tap_ready;
      valid_at[clk_cycle - rst_fall_cycle - 1] = hgt_valid;
      ack_at[clk_cycle - rst_fall_cycle - 1] = pwr_off_ack;
    end
  end

  always @(posedge s_axi_aclk) begin
    if (aclk_cycle >= aresetn_fall_edge && aclk_cycle <= aresetn_fall_edge + 3)
      irq_at[aclk_cycle - aresetn_fall_edge] = irq;
  end

  // Outputs move only at a rising edge of their own clock. The AXI ready and valid outputs
  // may also fall at the instant s_axi_aresetn falls.
  logic [4:0] handshake_before = '0;

  always @(tap_ready or hgt_valid or hgt_data[0] or hgt_data[1] or hgt_data[2] or hgt_data[3]
           or pwr_off_ack) begin
    if (checks_on && $realtime != clk_rise_time)
      fail($sformatf("clk output moved %0.3f ns after a clk edge: ready %b valid %b ack %b",
                     $realtime - clk_rise_time, tap_ready, hgt_valid, pwr_off_ack));
  end

  always @(s_axi_rdata or s_axi_rresp or s_axi_bresp or irq) begin
    if (checks_on && $realtime != aclk_rise_time)
      fail($sformatf("aclk output moved %0.3f ns after an aclk edge: irq %b", $realtime - aclk_rise_time,
                     irq));
  end

  always @(s_axi_awready or s_axi_wready or s_axi_bvalid or s_axi_arready or s_axi_rvalid) begin
    logic [4:0] handshake;
    handshake = {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid};
    if (checks_on && $realtime != aclk_rise_time && ((handshake & ~handshake_before) != 0 || s_axi_aresetn))
      fail($sformatf("AXI ready or valid moved %0.3f ns after an aclk edge, now %b",
                     $realtime - aclk_rise_time, handshake));
    if (checks_on && (handshake & ~handshake_before) != 0 && aclk_cycle < axi_closed_until)
      fail($sformatf("AXI ready or valid rose to %b on aclk edge %0d, before R3 of the register reset",
                     handshake, aclk_cycle));
    handshake_before = handshake;
  end

  // axi4-lite master
  // Each direction is served by its own process from a request queue, and callers only post
  // a request and wait, which keeps the generated code small. accepted is the edge of the
  // last handshake. The slave applies a write and takes read data at the edge after it, and
  // the master sees BVALID or RVALID on the edge after that.
  typedef struct {
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
    longint at_edge;
  } axi_request_t;

  typedef struct {
    logic [31:0] data;
    logic [1:0] response;
    longint accepted;
  } axi_result_t;

  axi_request_t write_requests [$];
  axi_request_t read_requests [$];
  axi_result_t write_results [$];
  axi_result_t read_results [$];
  int writes_posted = 0;
  int writes_served = 0;
  int reads_posted = 0;
  int reads_served = 0;

  // a valid rises only after an edge that saw s_axi_aresetn high
  task automatic axi_begin(input longint at_edge);
    wait_aclk_before(at_edge);
    while (!axi_live) begin
      @(posedge s_axi_aclk);
      settle();
    end
  endtask

  initial forever begin
    axi_request_t request;
    axi_result_t result;
    bit address_done;
    bit data_done;
    int guard;

    wait (writes_posted > writes_served);
    request = write_requests.pop_front();
    result = '{'0, NO_RESPONSE, -1};
    axi_begin(request.at_edge);
    s_axi_awaddr = request.address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = request.data;
    s_axi_wstrb = request.strobe;
    s_axi_wvalid = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    guard = 0;
    while (!(address_done && data_done) && guard >= 0) begin
      @(posedge s_axi_aclk);
      if (!s_axi_aresetn) begin
        guard = -1;
      end else begin
        if (!address_done && s_axi_awready) begin
          address_done = 1'b1;
          result.accepted = aclk_cycle;
        end
        if (!data_done && s_axi_wready) begin
          data_done = 1'b1;
          result.accepted = aclk_cycle;
        end
        if (address_done && data_done && s_axi_bvalid)
          fail($sformatf("write response of %03h before its write was accepted", request.address));
        guard++;
        if (guard > 100) begin
          fail($sformatf("write of %03h never accepted", request.address));
          guard = -1;
        end
      end
      settle();
      s_axi_awvalid = !address_done && guard >= 0;
      s_axi_wvalid = !data_done && guard >= 0;
    end

    // response
    if (guard >= 0) begin
      s_axi_bready = 1'b1;
      guard = 0;
      do begin
        @(posedge s_axi_aclk);
        guard++;
        if (!s_axi_aresetn) begin
          guard = -1;
        end else if (guard > 100) begin
          fail($sformatf("no write response for %03h", request.address));
          guard = -1;
        end else if (guard == 1 && s_axi_bvalid) begin
          fail($sformatf("write response of %03h before its write edge", request.address));
        end else if (guard == 1 && (s_axi_awready || s_axi_wready)) begin
          fail($sformatf("AXI write ready high while the write of %03h is applied",
                         request.address));
        end else if (guard == 2 && !s_axi_bvalid) begin
          fail($sformatf("write response of %03h not in the cycle after its write edge",
                         request.address));
        end
      end while (guard >= 0 && !s_axi_bvalid);
      if (guard >= 0)
        result.response = s_axi_bresp;
    end
    write_results.push_back(result);
    writes_served++;
    settle();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
  end

  initial forever begin
    axi_request_t request;
    axi_result_t result;
    int guard;

    wait (reads_posted > reads_served);
    request = read_requests.pop_front();
    result = '{'0, NO_RESPONSE, -1};
    axi_begin(request.at_edge);
    s_axi_araddr = request.address;
    s_axi_arvalid = 1'b1;
    guard = 0;
    do begin
      @(posedge s_axi_aclk);
      guard++;
      if (!s_axi_aresetn) begin
        guard = -1;
      end else if (guard > 100) begin
        fail($sformatf("read of %03h never accepted", request.address));
        guard = -1;
      end
    end while (guard >= 0 && !s_axi_arready);

    if (guard >= 0) begin
      result.accepted = aclk_cycle;
      if (s_axi_rvalid)
        fail($sformatf("read data of %03h before its address was accepted", request.address));
      settle();
      s_axi_arvalid = 1'b0;
      s_axi_rready = 1'b1;
      guard = 0;
      do begin
        @(posedge s_axi_aclk);
        guard++;
        if (!s_axi_aresetn) begin
          guard = -1;
        end else if (guard > 100) begin
          fail($sformatf("no read data for %03h", request.address));
          guard = -1;
        end else if (guard == 1 && s_axi_rvalid) begin
          fail($sformatf("read data of %03h before the edge that takes them", request.address));
        end else if (guard == 1 && s_axi_arready) begin
          fail($sformatf("ARREADY high while the read of %03h is taken", request.address));
        end else if (guard == 2 && !s_axi_rvalid) begin
          fail($sformatf("read data of %03h not in the cycle after the edge that takes them",
                         request.address));
        end
      end while (guard >= 0 && !s_axi_rvalid);
      if (guard >= 0) begin
        result.data = s_axi_rdata;
        result.response = s_axi_rresp;
      end
    end
    read_results.push_back(result);
    reads_served++;
    settle();
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
  end

  task automatic axi_write_at(input logic [11:0] address, input logic [31:0] data,
                              input logic [3:0] strobe, input longint at_edge,
                              output logic [1:0] response, output longint accepted);
    int ticket;
    write_requests.push_back('{address, data, strobe, at_edge});
    writes_posted++;
    ticket = writes_posted;
    wait (writes_served >= ticket);
    response = write_results[ticket - 1].response;
    accepted = write_results[ticket - 1].accepted;
  endtask

  task automatic axi_read_at(input logic [11:0] address, input longint at_edge,
                             output logic [31:0] data, output logic [1:0] response,
                             output longint accepted);
    int ticket;
    read_requests.push_back('{address, 32'h0, 4'h0, at_edge});
    reads_posted++;
    ticket = reads_posted;
    wait (reads_served >= ticket);
    data = read_results[ticket - 1].data;
    response = read_results[ticket - 1].response;
    accepted = read_results[ticket - 1].accepted;
  endtask

  // edge at which a write is applied or read data are taken, -1 for a transfer never accepted
  function automatic longint transfer_edge(input longint accepted);
    return (accepted < 0) ? -1 : accepted + 1;
  endfunction

  task automatic write_reg(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    longint accepted;
    axi_write_at(address, data, 4'hF, 0, response, accepted);
    if (response !== 2'b00)
      fail($sformatf("write of %03h answered %b", address, response));
  endtask

  task automatic read_reg(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    longint accepted;
    axi_read_at(address, 0, data, response, accepted);
    if (response !== 2'b00)
      fail($sformatf("read of %03h answered %b", address, response));
  endtask

  task automatic expect_reg(input logic [11:0] address, input logic [31:0] mask,
                            input logic [31:0] value, input string what);
    logic [31:0] data;
    read_reg(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: register %03h reads %08h, expected %08h under mask %08h",
                     what, address, data, value, mask));
  endtask

  task automatic command(input logic [31:0] bits);
    write_reg(REG_CTRL, bits);
  endtask

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value,
                             input int timeout, input string what);
    logic [31:0] data;
    longint limit;
    limit = clk_cycle + timeout;
    forever begin
      read_reg(REG_STATUS, data);
      if ((data & mask) == (value & mask))
        return;
      if (clk_cycle > limit) begin
        fail($sformatf("%s: STATUS %08h, waited for %08h under mask %08h", what, data, value, mask));
        return;
      end
    end
  endtask

  task automatic wait_ack(input logic level, input int timeout, input string what);
    longint limit;
    limit = clk_cycle + timeout;
    while (pwr_off_ack !== level) begin
      @(posedge clk);
      if (clk_cycle > limit) begin
        fail($sformatf("%s: pwr_off_ack did not become %b", what, level));
        return;
      end
    end
  endtask

  task automatic expect_irq(input int bit_index, input logic value, input string what);
    logic [31:0] data;
    read_reg(REG_IRQ_STATUS, data);
    if (data[bit_index] !== value)
      fail($sformatf("%s: IRQ_STATUS %08h, bit %0d should be %b", what, data, bit_index, value));
  endtask

  task automatic clear_irq();
    write_reg(REG_IRQ_STATUS, 32'h3F);
  endtask

  // command with its expected refusal or acceptance
  task automatic command_checked(input logic [31:0] bits, input bit refused, input string what);
    clear_irq();
    command(bits);
    wait_clk(20);
    expect_irq(IRQ_CMD_ERROR, refused, what);
    clear_irq();
  endtask

  // configuration
  task automatic write_config(input config_t cfg);
    write_reg(REG_FRAME_HEIGHT, 32'(cfg.frame_height));
    write_reg(REG_DIS_MAX, 32'(cfg.dis_max));
    write_reg(REG_MOD_MIN, {16'h0, cfg.mod_min1, cfg.mod_min0});
    write_reg(REG_LAP_MAX0, 32'(cfg.lap_max0));
    write_reg(REG_LAP_MAX1, 32'(cfg.lap_max1));
    for (int k = 0; k <= POLY_ORDER; k++) begin
      write_reg(REG_COEF0 + 12'(4 * k), 32'(cfg.coef0[k]));
      write_reg(REG_COEF1 + 12'(4 * k), 32'(cfg.coef1[k]));
    end
  endtask

  function automatic config_t smooth_config(int rows);
    config_t cfg;
    cfg = reset_config();
    cfg.frame_height = 12'(rows);
    cfg.dis_max = 16'(300 + $urandom_range(600));
    cfg.mod_min0 = 8'(12 + $urandom_range(12));
    cfg.mod_min1 = 8'(12 + $urandom_range(12));
    cfg.lap_max0 = 16'(600 + $urandom_range(600));
    cfg.lap_max1 = 16'(600 + $urandom_range(600));
    for (int p = 0; p < 2; p++) begin
      logic [3:0][15:0] coef;
      coef = '0;
      coef[0] = 16'($urandom_range(4000) - 2000);
      coef[1] = 16'(16'h3000 + $urandom_range(16'h2000));
      for (int k = 2; k <= POLY_ORDER; k++)
        coef[k] = 16'($urandom_range(16'h2000) - 16'h1000);
      if (p == 0)
        cfg.coef0 = coef;
      else
        cfg.coef1 = coef;
    end
    return cfg;
  endfunction

  function automatic config_t random_config(int rows);
    config_t cfg;
    cfg = reset_config();
    cfg.frame_height = 12'(rows);
    cfg.dis_max = 16'($urandom);
    cfg.mod_min0 = 8'($urandom);
    cfg.mod_min1 = 8'($urandom_range(64));
    cfg.lap_max0 = 16'($urandom);
    cfg.lap_max1 = 16'($urandom_range(16'h4000));
    cfg.coef0 = '0;
    cfg.coef1 = '0;
    for (int k = 0; k <= POLY_ORDER; k++) begin
      cfg.coef0[k] = 16'($urandom);
      cfg.coef1[k] = 16'($urandom);
    end
    return cfg;
  endfunction

  // heights equal to half the phase, so every height names its pixel
  function automatic config_t position_config(int rows);
    config_t cfg;
    cfg = reset_config();
    cfg.frame_height = 12'(rows);
    cfg.dis_max = 16'h0;
    cfg.mod_min0 = 8'h10;
    cfg.mod_min1 = 8'h10;
    cfg.lap_max0 = 16'hFFFF;
    cfg.lap_max1 = 16'hFFFF;
    cfg.coef0 = '0;
    cfg.coef1 = '0;
    cfg.coef0[1] = 16'h7FFF;
    cfg.coef1[1] = 16'h7FFF;
    return cfg;
  endfunction

  // phase engine
  int frame_count = 0;
  int frame_end [$];
  int surface_base [STRIPS][2];
  int surface_slope_column [STRIPS][2];
  int surface_slope_row [STRIPS][2];
  int surface_bend [STRIPS][2];
  int dark_columns;

  function automatic void choose_surfaces();
    for (int k = 0; k < STRIPS; k++) begin
      for (int p = 0; p < 2; p++) begin
        surface_base[k][p] = $urandom_range(65535);
        surface_slope_column[k][p] = $urandom_range(60) - 30;
        surface_slope_row[k][p] = $urandom_range(80) - 40;
        surface_bend[k][p] = $urandom_range(8) - 4;
      end
    end
    dark_columns = 30 + $urandom_range(30);
  endfunction

  function automatic int smooth_phase(int strip, int projector, int row, int column);
    int offset;
    offset = column - 256;
    return (surface_base[strip][projector] + surface_slope_column[strip][projector] * column
            + surface_slope_row[strip][projector] * row
            + ((surface_bend[strip][projector] * offset * offset) >>> 8)
            + $urandom_range(12) - 6) & 16'hFFFF;
  endfunction

  function automatic int smooth_modulation(int strip, int projector, int row, int column);
    int roll;
    roll = $urandom_range(999);
    if (roll < 30)
      return $urandom_range(10);
    if (roll < 42)
      return 255;
    return 40 + ((column * 3 + row * 37 + strip * 91 + projector * 53) % 170) + $urandom_range(8);
  endfunction

  // rising phase along the row, dense at both ends, so every residual is within 0xFFFF
  function automatic int sweep_phase(int column);
    if (column < 64)
      return column;
    if (column < COLUMNS - 64)
      return 64 + (column - 64) * 170;
    return 65535 - (COLUMNS - 1 - column);
  endfunction

  function automatic tap_word_t pixel_word(int style, int strip, int frame, int row, int column,
                                           int rows);
    int phase [2];
    int level [2];
    case (style)
      STYLE_RANDOM: begin
        return {16'($urandom), 32'($urandom)};
      end
      // one projector passes alone in two rows of three, both in the third
      STYLE_BOUNDS: begin
        phase[0] = sweep_phase(column);
        phase[1] = phase[0];
        level[0] = (row % 3 == 1) ? 0 : 100 + $urandom_range(150);
        level[1] = (row % 3 == 0) ? 0 : 100 + $urandom_range(150);
      end
      STYLE_POSITION: begin
        phase[0] = 2 * ((strip << 13) | ((frame & 3) << 11) | ((row & 3) << 9) | column);
        phase[1] = phase[0];
        level[0] = 20 + $urandom_range(200);
        level[1] = ($urandom_range(9) < 2) ? $urandom_range(15) : 20 + $urandom_range(200);
      end
      default: begin
        for (int p = 0; p < 2; p++) begin
          phase[p] = smooth_phase(strip, p, row, column);
          level[p] = smooth_modulation(strip, p, row, column);
          if ($urandom_range(999) < 8)
            phase[p] = (phase[p] + 2000 + $urandom_range(8000)) & 16'hFFFF;
        end
        if (style == STYLE_EDGES) begin
          // dark top-left corner, saturated bands that overlap, holes on the edges
          if (row < 3 && column < dark_columns) begin
            level[0] = 3;
            level[1] = 4;
          end
          if (column >= 200 && column < 260)
            level[0] = 255;
          if (column >= 230 && column < 300)
            level[1] = 255;
          if ((column == 0 || column == COLUMNS - 1 || row == rows - 1) && $urandom_range(3) == 0) begin
            level[0] = 0;
            level[1] = 255;
          end
          if (column >= 400 && column < 420 && row == 1)
            phase[0] = (phase[0] + 9000) & 16'hFFFF;
        end
      end
    endcase
    return {8'(level[1]), 16'(phase[1]), 8'(level[0]), 16'(phase[0])};
  endfunction

  task automatic begin_stream();
    for (int k = 0; k < STRIPS; k++) begin
      if (expect_queue[k].size() != 0)
        fail($sformatf("lane %0d still expects %0d heights at a new stream", k,
                       expect_queue[k].size()));
      tap_queue[k].delete();
      expect_queue[k].delete();
      expect_tag[k].delete();
      tap_sent[k] = 0;
      tap_allow[k] = FOREVER;
      tap_limit[k] = FOREVER;
      tap_start_cycle[k] = 0;
      tap_drops[k] = 0;
    end
    frame_end.delete();
    frame_count = 0;
  endtask

  // frames are built in one process to keep a single copy of the model
  config_t frame_configs [$];
  int frame_styles [$];
  int frames_posted = 0;
  int frames_built = 0;

  initial forever begin
    wait (frames_posted > frames_built);
    build_frame(frame_configs.pop_front(), frame_styles.pop_front());
    frames_built++;
  end

  task automatic add_frame(input config_t cfg, input int style);
    frame_configs.push_back(cfg);
    frame_styles.push_back(style);
    frames_posted++;
    wait (frames_built >= frames_posted);
  endtask

  task automatic build_frame(input config_t cfg, input int style);
    int rows;
    rows = frame_rows(cfg);
    choose_surfaces();
    for (int k = 0; k < STRIPS; k++) begin
      tap_word_t words [$];
      height_word_t heights [$];
      for (int r = 0; r < rows; r++)
        for (int c = 0; c < COLUMNS; c++)
          words.push_back(pixel_word(style, k, frame_count, r, c, rows));
      merge_frame(cfg, words, heights);
      foreach (words[i])
        tap_queue[k].push_back(words[i]);
      foreach (heights[i]) begin
        expect_queue[k].push_back(heights[i]);
        expect_tag[k].push_back((frame_count << 21) | ((i / COLUMNS) << 9) | (i % COLUMNS));
      end
    end
    frame_end.push_back(((frame_end.size() == 0) ? 0 : frame_end[$]) + rows * COLUMNS);
    frame_count++;
  endtask

  function automatic int min_sent();
    int lowest;
    lowest = tap_sent[0];
    for (int k = 1; k < STRIPS; k++)
      if (tap_sent[k] < lowest)
        lowest = tap_sent[k];
    return lowest;
  endfunction

  function automatic int max_sent();
    int highest;
    highest = tap_sent[0];
    for (int k = 1; k < STRIPS; k++)
      if (tap_sent[k] > highest)
        highest = tap_sent[k];
    return highest;
  endfunction

  task automatic wait_sent(input int count, input int timeout, input string what);
    longint limit;
    limit = clk_cycle + timeout;
    while (min_sent() < count) begin
      @(posedge clk);
      if (clk_cycle > limit) begin
        fail($sformatf("%s: taps sent %0d %0d %0d %0d of %0d", what, tap_sent[0], tap_sent[1],
                       tap_sent[2], tap_sent[3], count));
        return;
      end
    end
  endtask

  task automatic set_allow(input int count);
    for (int k = 0; k < STRIPS; k++)
      tap_allow[k] = count;
  endtask

  // every lane has delivered every height of the frames up to last_frame
  task automatic wait_delivered(input int last_frame, input int timeout, input string what);
    longint limit;
    bit done;
    limit = clk_cycle + timeout;
    forever begin
      done = 1'b1;
      for (int k = 0; k < STRIPS; k++)
        if (expect_queue[k].size() > 0 && (expect_tag[k][0] >> 21) <= last_frame)
          done = 1'b0;
      if (done)
        return;
      @(posedge clk);
      if (clk_cycle > limit) begin
        for (int k = 0; k < STRIPS; k++)
          if (expect_queue[k].size() > 0)
            fail($sformatf("%s: lane %0d still owes %0d heights, next %s", what, k,
                           expect_queue[k].size(), tag_text(expect_tag[k][0])));
        return;
      end
    end
  endtask

  task automatic wait_quiet(input int cycles);
    longint limit;
    limit = clk_cycle + 20000;
    while (clk_cycle - last_height_cycle < cycles && clk_cycle < limit)
      @(posedge clk);
  endtask

  // drop what the phase engine still holds and what can no longer come out
  task automatic discard_stream();
    wait_quiet(64);
    for (int k = 0; k < STRIPS; k++) begin
      tap_queue[k].delete();
      expect_queue[k].delete();
      expect_tag[k].delete();
      tap_limit[k] = FOREVER;
    end
  endtask

  // the stream ended after last_frame, and no tap took a word beyond it
  task automatic close_stream(input int last_frame, input string what);
    int last_word;
    wait_delivered(last_frame, 20000, what);
    wait_quiet(64);
    last_word = (last_frame < 0) ? 0 : frame_end[last_frame];
    for (int k = 0; k < STRIPS; k++)
      if (tap_sent[k] != last_word)
        fail($sformatf("%s: tap %0d took %0d words, the stream held %0d", what, k, tap_sent[k],
                       last_word));
    discard_stream();
  endtask

  // START with every tap ready from the fifth clk edge after the edge that writes CTRL
  task automatic start_timed();
    logic [1:0] response;
    longint accepted;
    longint ready_edge;
    axi_write_at(REG_CTRL, CMD_START, 4'hF, 0, response, accepted);
    if (response !== 2'b00)
      fail($sformatf("START answered %b", response));
    ready_edge = 2 * transfer_edge(accepted) - 1 + 5;
    while (clk_cycle < ready_edge) begin
      @(posedge clk);
      if (tap_ready !== '0)
        fail($sformatf("taps ready %b before the fifth clk edge after START was written", tap_ready));
    end
    @(posedge clk);
    if (tap_ready !== '1)
      fail($sformatf("taps ready %b after the fifth clk edge after START was written", tap_ready));
  endtask

  task automatic start_stream(input config_t cfg);
    write_config(cfg);
    command(CMD_APPLY);
    start_timed();
    wait_status(STREAM_MASK, STREAM_RUN, 200, "stream start");
  endtask

  task automatic flush_and_check(input string what);
    clear_irq();
    command(CMD_FLUSH);
    wait_status(STREAM_MASK, STREAM_STOPPED, 40000, what);
    close_stream(frame_count - 1, what);
    expect_irq(IRQ_FLUSH_DONE, 1'b1, what);
    expect_irq(IRQ_CMD_ERROR, 1'b0, what);
    clear_irq();
  endtask

  // frames one after another, each applied while the taps wait at the frame boundary
  task automatic run_frames(input config_t configs [$], input int styles [$], input string what);
    begin_stream();
    foreach (configs[f])
      add_frame(configs[f], styles[f]);
    set_allow(frame_end[0]);
    start_stream(configs[0]);
    for (int f = 1; f < configs.size(); f++) begin
      wait_sent(frame_end[f - 1], 40000, what);
      if (configs[f] != configs[f - 1]) begin
        write_config(configs[f]);
        command(CMD_APPLY);
      end
      set_allow(frame_end[f]);
    end
    wait_sent(frame_end[$], 40000, what);
    flush_and_check(what);
  endtask

  task automatic lane_counts_match(input string what);
    logic [31:0] data;
    wait_clk(16);
    for (int k = 0; k < STRIPS; k++) begin
      read_reg(REG_LANE_COUNT + 12'(4 * k), data);
      if (data != 32'(lane_received[k]))
        fail($sformatf("%s: LANE_COUNT%0d reads %0d, lane delivered %0d", what, k, data,
                       lane_received[k]));
    end
  endtask

  // resets
  // in-flight heights and undelivered pixels are lost with the core reset
  // the edge counts are set here as well, so that a caller reads them in the same time step
  task automatic core_reset_drive(input logic value);
    rst_n = value;
    if (value) begin
      rst_rise_cycle = clk_cycle;
    end else begin
      rst_fall_cycle = clk_cycle;
      rst_rise_cycle = FOREVER;
    end
  endtask

  task automatic core_reset_forget();
    for (int k = 0; k < STRIPS; k++) begin
      tap_queue[k].delete();
      expect_queue[k].delete();
      expect_tag[k].delete();
      tap_sent[k] = 0;
      lane_received[k] = 0;
    end
  endtask

  task automatic core_reset_assert();
    @(posedge clk);
    #(period_ns * 0.3);
    core_reset_drive(1'b0);
    core_reset_forget();
  endtask

  task automatic core_reset_release();
    @(negedge clk);
    core_reset_drive(1'b1);
  endtask

  task automatic power_up_wait(input string what);
    wait_status(32'h103, 32'h001, 400, what);
  endtask

  // STATUS.CORE_RESET in read data taken on one given aclk edge, one edge after the handshake
  task automatic expect_core_reset_at(input longint at_edge, input logic value, input string what);
    logic [31:0] data;
    logic [1:0] response;
    longint accepted;
    axi_read_at(REG_STATUS, at_edge - 1, data, response, accepted);
    if (transfer_edge(accepted) != at_edge)
      fail($sformatf("bench: %s: STATUS read taken at edge %0d, not %0d", what,
                     transfer_edge(accepted), at_edge));
    else if (data[ST_CORE_RESET] !== value)
      fail($sformatf("%s: STATUS %08h on aclk edge %0d, CORE_RESET should be %b", what, data,
                     at_edge, value));
  endtask

  // pins on the edge before and the edge after the core domain enters reset
  task automatic expect_core_entry(input logic [STRIPS-1:0] ready, input logic [STRIPS-1:0] valid,
                                   input string what);
    wait (clk_cycle >= rst_fall_cycle + 4);
    if (ready_at[1] !== ready || valid_at[1] !== valid || ack_at[1] !== 1'b0)
      fail($sformatf("%s: on the edge after rst_n fell, ready %b valid %b ack %b, expected %b %b 0",
                     what, ready_at[1], valid_at[1], ack_at[1], ready, valid));
    if (ready_at[2] !== '0 || valid_at[2] !== '0 || ack_at[2] !== 1'b1)
      fail($sformatf("%s: on the second edge after rst_n fell, ready %b valid %b ack %b, expected 0 0 1",
                     what, ready_at[2], valid_at[2], ack_at[2]));
  endtask

  // workload: back-to-back frames on all lanes
  task automatic test_workload();
    config_t cfg;
    real window_ns;
    real rate;
    real window_from_ns;
    real window_to_ns;
    cfg = smooth_config(8);
    begin_stream();
    for (int f = 0; f < 3; f++)
      add_frame(cfg, STYLE_SMOOTH);
    start_stream(cfg);
    wait_sent(COLUMNS + 200, 4000, "workload start");
    while (lane_received[0] < 64)
      @(posedge clk);
    window_first = clk_cycle;
    window_from_ns = $realtime;
    window_last = FOREVER;
    wait_sent(frame_end[1] + 3 * COLUMNS, 40000, "workload frames");
    clear_irq();
    command(CMD_FLUSH);
    wait_sent(frame_end[2], 40000, "workload last frame");
    window_last = clk_cycle;
    window_to_ns = $realtime;
    wait_status(STREAM_MASK, STREAM_STOPPED, 4000, "workload flush");
    close_stream(2, "workload");
    expect_irq(IRQ_FLUSH_DONE, 1'b1, "workload flush");
    window_ns = real'(window_last - window_first) * period_ns;
    rate = real'(window_heights) / window_ns * 1000.0;
    $display("workload window %0d cycles, %0d heights, %0d cycles with all four lanes",
             window_last - window_first, window_heights, window_full_cycles);
    $display("FIGURE mpix_per_s %0.2f", rate);
    // the full-rate window, which the power figure is averaged over
    $display("FIGURE workload_from_ns %0.1f", window_from_ns);
    $display("FIGURE workload_to_ns %0.1f", window_to_ns);
    if (window_full_cycles < window_last - window_first)
      fail($sformatf("sustained window lost %0d lane cycles", (window_last - window_first) * 4
                     - window_heights));
    lane_counts_match("workload");
  endtask

  // gaps on each tap alone, line blanking and back-pressure
  task automatic test_gaps();
    config_t cfg;
    cfg = position_config(4);

    // each tap alone with random gaps
    for (int alone = 0; alone < STRIPS; alone++) begin
      begin_stream();
      add_frame(cfg, STYLE_POSITION);
      add_frame(cfg, STYLE_POSITION);
      tap_gap_pct[alone] = 20;
      tap_gap_max[alone] = 1 + $urandom_range(24);
      start_stream(cfg);
      wait_sent(frame_end[1], 40000, "gaps on one tap");
      tap_gap_pct[alone] = 0;
      flush_and_check($sformatf("gaps on tap %0d", alone));
    end

    // line blanking on every tap
    begin_stream();
    add_frame(cfg, STYLE_POSITION);
    add_frame(cfg, STYLE_POSITION);
    set_allow(COLUMNS);
    start_stream(cfg);
    for (int row = 1; row <= 8; row++) begin
      wait_sent(row * COLUMNS, 20000, "line blanking");
      wait_clk(20 + $urandom_range(300));
      for (int k = 0; k < STRIPS; k++)
        tap_start_cycle[k] = clk_cycle + $urandom_range(30);
      set_allow((row + 1) * COLUMNS);
    end
    flush_and_check("line blanking");

    // back-pressure on one lane
    for (int lane = 0; lane < STRIPS; lane += 3) begin
      config_t configs [$];
      int styles [$];
      configs = '{cfg, smooth_config(4)};
      styles = '{STYLE_POSITION, STYLE_SMOOTH};
      lane_ready_pct[lane] = 60;
      lane_stall_pct[lane] = 4;
      run_frames(configs, styles, $sformatf("back-pressure on lane %0d", lane));
      lane_ready_pct[lane] = 100;
      lane_stall_pct[lane] = 0;
    end

    // everything random at once
    begin_stream();
    add_frame(cfg, STYLE_POSITION);
    add_frame(cfg, STYLE_SMOOTH);
    for (int k = 0; k < STRIPS; k++) begin
      tap_gap_pct[k] = 5;
      tap_gap_max[k] = 8;
      lane_ready_pct[k] = 85;
    end
    start_stream(cfg);
    wait_sent(frame_end[1], 60000, "random gaps and back-pressure");
    flush_and_check("random gaps and back-pressure");
    for (int k = 0; k < STRIPS; k++) begin
      tap_gap_pct[k] = 0;
      lane_ready_pct[k] = 100;
    end
    lane_counts_match("gaps");
  endtask

  // tap skew at the limit and one beyond
  task automatic test_skew();
    config_t cfg;
    cfg = smooth_config(3);
    for (int skew = 10; skew <= 11; skew++) begin
      int order [STRIPS];
      int earliest;
      longint t0;
      begin_stream();
      add_frame(cfg, STYLE_SMOOTH);
      add_frame(cfg, STYLE_SMOOTH);
      set_allow(0);
      start_stream(cfg);
      while (tap_ready != 4'hF)
        @(posedge clk);
      wait_clk(4);
      if (tap_ready != 4'hF)
        fail("taps not ready after START");

      // earliest and latest taps at random, the others in between
      earliest = $urandom_range(3);
      order[earliest] = 0;
      for (int k = 0; k < STRIPS; k++)
        if (k != earliest)
          order[k] = 1 + $urandom_range(skew - 1);
      order[(earliest + 1 + $urandom_range(2)) % STRIPS] = skew;
      t0 = clk_cycle + 4;
      for (int k = 0; k < STRIPS; k++) begin
        tap_start_cycle[k] = t0 + order[k];
        tap_drops[k] = 0;
      end
      set_allow(FOREVER);
      wait_sent(frame_end[1], 20000, "skew");
      for (int k = 0; k < STRIPS; k++) begin
        int expected;
        expected = (skew > 10 && k == earliest) ? 1 : 0;
        if (tap_drops[k] != expected)
          fail($sformatf("skew %0d: tap %0d (start +%0d) saw ready drop %0d times, expected %0d",
                         skew, k, order[k], tap_drops[k], expected));
      end
      $display("skew %0d: ready drops %0d %0d %0d %0d", skew, tap_drops[0], tap_drops[1],
               tap_drops[2], tap_drops[3]);
      flush_and_check($sformatf("skew %0d", skew));
    end
    lane_counts_match("skew");
  endtask

  // frame and strip edges, rejected corner, saturation, residual failures
  task automatic test_edges();
    config_t configs [$];
    int styles [$];
    config_t cfg;
    logic [2:0][15:0] bounds [$];

    cfg = smooth_config(4);
    configs.push_back(cfg);
    styles.push_back(STYLE_EDGES);

    cfg = smooth_config(1);
    configs.push_back(cfg);
    styles.push_back(STYLE_EDGES);

    cfg = random_config(3);
    configs.push_back(cfg);
    styles.push_back(STYLE_RANDOM);

    // saturating polynomials
    cfg = random_config(2);
    for (int k = 0; k <= POLY_ORDER; k++) begin
      cfg.coef0[k] = (k % 2) ? 16'h7FFF : 16'h8000;
      cfg.coef1[k] = 16'h7FFF;
    end
    cfg.mod_min0 = 8'h00;
    cfg.mod_min1 = 8'h00;
    cfg.lap_max0 = 16'hFFFF;
    cfg.lap_max1 = 16'hFFFF;
    configs.push_back(cfg);
    styles.push_back(STYLE_RANDOM);

    // Horner steps that land on and around both saturation bounds, listed as a2, a1, a0
    bounds.push_back('{16'h0000, 16'h8002, 16'h0000});
    bounds.push_back('{16'h0000, 16'h7FFE, 16'h0001});
    bounds.push_back('{16'h0000, 16'h8001, 16'hFFFF});
    bounds.push_back('{16'h0000, 16'h7FFF, 16'h0002});
    bounds.push_back('{16'hFFFC, 16'h8004, 16'h0000});
    bounds.push_back('{16'h0004, 16'h7FFD, 16'h0000});
    bounds.push_back('{16'h0000, 16'h0000, 16'h8002});
    bounds.push_back('{16'h0000, 16'h0001, 16'h7FFE});
    foreach (bounds[i]) begin
      cfg = smooth_config(3);
      cfg.coef0 = '0;
      cfg.coef1 = '0;
      for (int k = 0; k <= 2; k++) begin
        cfg.coef0[k] = bounds[i][k];
        cfg.coef1[k] = bounds[(i + 1) % bounds.size()][k];
      end
      cfg.lap_max0 = 16'hFFFF;
      cfg.lap_max1 = 16'hFFFF;
      configs.push_back(cfg);
      styles.push_back(STYLE_BOUNDS);
    end

    // everything passes but saturation, with no agreement allowed
    cfg = smooth_config(0);
    cfg.mod_min0 = 8'h00;
    cfg.mod_min1 = 8'h00;
    cfg.lap_max0 = 16'hFFFF;
    cfg.lap_max1 = 16'hFFFF;
    cfg.dis_max = 16'h0000;
    configs.push_back(cfg);
    styles.push_back(STYLE_EDGES);

    // nothing passes
    cfg = smooth_config(2);
    cfg.mod_min0 = 8'hFF;
    cfg.mod_min1 = 8'hFF;
    configs.push_back(cfg);
    styles.push_back(STYLE_SMOOTH);

    // negative heights through the filler
    cfg = smooth_config(5);
    cfg.coef0[0] = 16'hC000;
    cfg.coef1[0] = 16'hB000;
    cfg.lap_max0 = 16'h0010;
    configs.push_back(cfg);
    styles.push_back(STYLE_EDGES);

    cfg = random_config(3);
    cfg.mod_min0 = 8'($urandom_range(200));
    configs.push_back(cfg);
    styles.push_back(STYLE_EDGES);

    run_frames(configs, styles, "edges");
    lane_counts_match("edges");
  endtask

  // rst_n and s_axi_aresetn, each alone in mid-traffic
  task automatic test_resets();
    config_t first;
    config_t second;
    config_t third;
    logic [31:0] data;
    logic [1:0] response;
    longint accepted;
    longint release_edge;

    first = smooth_config(4);
    begin_stream();
    add_frame(first, STYLE_SMOOTH);
    add_frame(first, STYLE_SMOOTH);
    lane_ready_pct[1] = 70;
    start_stream(first);
    wait_sent(COLUMNS + 300, 20000, "before core reset");
    wait (lane_received[0] > 100);

    // core reset with the stream running, the taps offering words throughout
    core_reset_assert();
    for (int k = 0; k < STRIPS; k++)
      tap_queue[k].push_back(48'hFEED_0000_0000 | 48'(k));
    fork
      begin
        expect_core_reset_at(core_reset_rise_edge(), 1'b0, "core reset entry");
        expect_core_reset_at(core_reset_rise_edge() + 3, 1'b1, "core reset entry");
      end
      // the core goes on for two clk edges, so the taps may still take words on them
      begin
        wait_clk(2);
        taps_must_idle = 1'b1;
        wait_clk(1);
        if (hgt_valid != 0)
          fail("height valid on the second clk edge after rst_n fell");
      end
    join
    clear_irq();
    command(CMD_START);
    wait_clk(4);
    expect_irq(IRQ_CMD_ERROR, 1'b1, "START during core reset");
    clear_irq();
    lane_ready_pct[1] = 100;

    // accesses in the first cycle after the core reset
    core_reset_release();
    fork
      axi_write_at(REG_CTRL, CMD_START, 4'hF, 0, response, accepted);
      expect_core_reset_at(core_reset_fall_edge(), 1'b1, "core reset exit");
    join
    if (response !== 2'b00)
      fail("START right after the core reset was not answered OKAY");
    wait_clk(20);
    expect_irq(IRQ_CMD_ERROR, 1'b1, "START right after the core reset");

    // only CMD_ERROR is cleared, because PWR_ON may already be set
    write_reg(REG_IRQ_STATUS, 32'h10);
    power_up_wait("power-up after core reset");
    expect_irq(IRQ_PWR_ON, 1'b1, "power-up after core reset");
    read_reg(REG_STATUS, data);
    if (data[ST_CFG_LOADED] || data[ST_APPLY_PENDING] || (data & STREAM_MASK) != STREAM_STOPPED)
      fail($sformatf("STATUS %08h after core reset", data));
    for (int k = 0; k < STRIPS; k++) begin
      read_reg(REG_LANE_COUNT + 12'(4 * k), data);
      if (data != 0)
        fail($sformatf("LANE_COUNT%0d reads %0d after core reset", k, data));
    end
    command_checked(CMD_START, 1'b1, "START before APPLY after core reset");
    wait_clk(40);
    for (int k = 0; k < STRIPS; k++)
      tap_queue[k].delete();
    taps_must_idle = 1'b0;

    // restart at row 0, column 0 with the kept registers
    begin_stream();
    add_frame(first, STYLE_SMOOTH);
    add_frame(first, STYLE_SMOOTH);
    command(CMD_APPLY);
    command(CMD_START);
    wait_status(STREAM_MASK, STREAM_RUN, 200, "START after core reset");
    wait_sent(frame_end[1], 20000, "after core reset");
    flush_and_check("stream after core reset");
    lane_counts_match("after core reset");

    // core reset in mid-row with every lane taking, then an exact stream
    for (int row = 1; row <= 2; row++) begin
      begin_stream();
      add_frame(first, STYLE_SMOOTH);
      start_stream(first);
      clear_irq();
      wait_sent(row * COLUMNS + 100 + $urandom_range(300), 20000, "before mid-row core reset");
      core_reset_assert();

      // A START written before CORE_RESET rises reaches the core in reset and is lost
      // without CMD_ERROR.
      fork
        expect_core_entry(4'hF, 4'hF, "mid-row core reset");
        if (row == 1) begin
          expect_core_reset_at(core_reset_rise_edge() + 1, 1'b1, "mid-row core reset entry");
        end
        begin
          axi_write_at(REG_CTRL, CMD_START, 4'hF, core_reset_rise_edge() - 1, response, accepted);
          if (transfer_edge(accepted) != core_reset_rise_edge())
            fail("bench: START before CORE_RESET rose not written on its edge");
        end
      join
      core_reset_release();
      if (row == 2)
        expect_core_reset_at(core_reset_fall_edge() + 1, 1'b0, "mid-row core reset exit");
      power_up_wait("power-up after mid-row core reset");
      expect_irq(IRQ_CMD_ERROR, 1'b0, "START that reached the core in reset");
      expect_reg(REG_STATUS, STREAM_MASK, STREAM_STOPPED, "START that reached the core in reset");
      begin_stream();
      add_frame(first, STYLE_EDGES);
      add_frame(first, STYLE_SMOOTH);
      command(CMD_APPLY);
      command(CMD_START);
      wait_status(STREAM_MASK, STREAM_RUN, 200, "START after mid-row core reset");
      wait_sent(frame_end[1], 20000, "after mid-row core reset");
      flush_and_check($sformatf("stream after core reset in row %0d", row));
      lane_counts_match("after mid-row core reset");
    end

    // register reset with the stream running and an apply pending
    second = smooth_config(3);
    third = smooth_config(2);
    begin_stream();
    add_frame(second, STYLE_SMOOTH);
    add_frame(second, STYLE_SMOOTH);
    add_frame(second, STYLE_SMOOTH);
    set_allow(frame_end[0]);
    start_stream(second);
    write_reg(REG_IRQ_ENABLE, 32'h3F);
    write_config(third);
    command(CMD_APPLY);
    wait_sent(COLUMNS + 100, 20000, "before register reset");
    fork
      begin
        axi_write_at(REG_IRQ_ENABLE, 32'h0, 4'hF, 0, response, accepted);
      end
      // the write is taken on the first edge, and the fall clears BVALID before it can rise
      begin
        @(posedge s_axi_aclk);
        settle();
        s_axi_aresetn = 1'b0;
        repeat (4) @(posedge s_axi_aclk);
        settle();
        s_axi_aresetn = 1'b1;
        release_edge = aclk_cycle;
      end
    join
    if (accepted < 0)
      fail("bench: the write to be cut by s_axi_aresetn was not taken");
    if (response !== NO_RESPONSE)
      fail("write cut by s_axi_aresetn was answered");

    // The readies rise on the fourth edge that sees s_axi_aresetn high. A master that raises
    // valid after the first such edge is served on the fifth.
    fork
      begin
        axi_read_at(REG_FRAME_HEIGHT, release_edge + 2, data, response, accepted);
        if (accepted != release_edge + 5)
          fail($sformatf("read after s_axi_aresetn accepted at edge %0d, expected %0d",
                         accepted, release_edge + 5));
        if (data !== 32'd480 || response !== 2'b00)
          fail($sformatf("FRAME_HEIGHT after s_axi_aresetn reads %08h (%b)", data, response));
      end
      begin
        logic [1:0] write_response;
        longint write_accepted;
        axi_write_at(REG_DIS_MAX, 32'h0000_1234, 4'hF, release_edge + 2, write_response,
                     write_accepted);
        if (write_accepted != release_edge + 5 || write_response !== 2'b00)
          fail($sformatf("write after s_axi_aresetn accepted at edge %0d (%b)", write_accepted,
                         write_response));
      end
    join
    expect_reg(REG_DIS_MAX, 32'hFFFF_FFFF, 32'h1234, "DIS_MAX written after register reset");
    expect_reg(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, "IRQ_ENABLE after register reset");
    expect_reg(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS after register reset");
    expect_reg(REG_BIST_RESULT, 32'hFFFF_FFFF, 32'h0, "BIST_RESULT after register reset");
    expect_reg(REG_MOD_MIN, 32'hFFFF_FFFF, 32'h1010, "MOD_MIN after register reset");
    expect_reg(REG_STATUS, 32'h1FF, 32'h025, "STATUS after register reset");
    if (irq !== 1'b0)
      fail("irq high after register reset");

    // the stream goes on with the shadow
    set_allow(FOREVER);
    wait_sent(frame_end[2], 40000, "after register reset");
    flush_and_check("stream after register reset");
    lane_counts_match("after register reset");
  endtask

  // configuration changes and the apply bit
  task automatic test_config();
    config_t a;
    config_t b;
    config_t c;
    config_t d;
    logic [31:0] data;

    a = smooth_config(4);
    b = smooth_config(3);
    c = smooth_config(5);
    d = random_config(2);
    d.mod_min1 = 8'h10;
    begin_stream();
    add_frame(a, STYLE_SMOOTH);
    add_frame(b, STYLE_SMOOTH);
    add_frame(b, STYLE_SMOOTH);
    add_frame(c, STYLE_EDGES);
    add_frame(d, STYLE_SMOOTH);
    set_allow(frame_end[2]);
    start_stream(a);

    // change during frame 0, back-to-back into frame 1
    wait_sent(COLUMNS + 10, 20000, "config frame 0");
    write_config(b);
    command(CMD_APPLY);
    if (max_sent() >= frame_end[0] - 16)
      fail("bench: apply was not done well inside frame 0");

    // frame 2 starts in the middle of an update with no apply
    wait_sent(frame_end[1] - COLUMNS, 20000, "config frame 1");
    write_reg(REG_LAP_MAX0, 32'(c.lap_max0));
    for (int k = 0; k <= POLY_ORDER; k++)
      write_reg(REG_COEF0 + 12'(4 * k), 32'(c.coef0[k]));
    wait_sent(frame_end[1] + 40, 20000, "config frame 2");
    expect_reg(REG_STATUS, 32'h30, 32'h20, "frame start with no apply pending");
    write_config(c);
    command(CMD_APPLY);
    expect_reg(REG_STATUS, 32'h30, 32'h30, "apply pending");
    set_allow(frame_end[3]);

    // apply first, then the registers, before frame 4 starts
    wait_sent(frame_end[3], 20000, "config frame 3");
    command(CMD_APPLY);
    write_config(d);
    set_allow(FOREVER);
    wait_sent(frame_end[4], 20000, "config frame 4");
    flush_and_check("configuration changes");

    apply_collision(smooth_config(2));
    lane_counts_match("config");
  endtask

  // frames of two rows started by releasing all taps on a known edge
  task automatic timed_frame_start(input config_t cfg, output longint base_edge);
    add_frame(cfg, STYLE_SMOOTH);
    @(posedge s_axi_aclk);
    base_edge = aclk_cycle;
    for (int k = 0; k < STRIPS; k++)
      tap_start_cycle[k] = clk_cycle + 8;
    set_allow(frame_end[$]);
  endtask

  // APPLY written in the cycle the shadow load is seen by the register file
  task automatic apply_collision(input config_t cfg);
    int seen [int];
    int clear_offset;
    longint base_edge;
    logic [31:0] data;
    logic [1:0] response;
    longint accepted;
    int first_clear;

    begin_stream();
    add_frame(cfg, STYLE_SMOOTH);
    set_allow(frame_end[0]);
    start_stream(cfg);
    wait_sent(frame_end[0], 20000, "collision warm-up");
    wait_clk(200);

    // find the edge that clears APPLY_PENDING, polling every third edge from three phases
    for (int phase = 0; phase < 3; phase++) begin
      command(CMD_APPLY);
      wait_clk(20);
      timed_frame_start(cfg, base_edge);
      for (int poll = 0; poll < 16; poll++) begin
        int offset;
        axi_read_at(REG_STATUS, base_edge + 2 + phase + 3 * poll, data, response, accepted);
        offset = int'(transfer_edge(accepted) - base_edge);
        if (!seen.exists(offset))
          seen[offset] = data[ST_APPLY_PENDING];
        else if (seen[offset] != data[ST_APPLY_PENDING])
          fail("APPLY_PENDING clears at different edges for identical frame starts");
      end
      wait_sent(frame_end[$], 20000, "collision calibration");
      wait_clk(100);
    end
    first_clear = -1;
    foreach (seen[offset])
      if (first_clear < 0 && seen[offset] == 0 && seen.exists(offset - 1) && seen[offset - 1] == 1)
        first_clear = offset;
    if (first_clear < 0) begin
      fail("APPLY_PENDING never cleared at a frame start");
      return;
    end
    clear_offset = first_clear - 1;
    $display("APPLY_PENDING clears at edge %0d after the release", clear_offset);

    // apply one edge early, on the clearing edge and one late
    for (int shift = -1; shift <= 1; shift++) begin
      logic expected;
      command(CMD_APPLY);
      wait_clk(20);
      timed_frame_start(cfg, base_edge);
      axi_write_at(REG_CTRL, CMD_APPLY, 4'hF, base_edge + clear_offset + shift - 1, response,
                   accepted);
      expected = (transfer_edge(accepted) - base_edge) >= clear_offset;
      wait_sent(frame_end[$], 20000, "collision trial");
      wait_clk(40);
      read_reg(REG_STATUS, data);
      if (data[ST_APPLY_PENDING] !== expected)
        fail($sformatf("APPLY written %0d edges after the load edge left APPLY_PENDING %b",
                       transfer_edge(accepted) - base_edge - clear_offset, data[ST_APPLY_PENDING]));
    end
    flush_and_check("apply collision");
  endtask

  // ABORT with every tapK_ready high up to and low from the fourth clk edge after the edge
  // that writes CTRL
  task automatic abort_timed(input string what);
    logic [1:0] response;
    longint accepted;
    longint fall_edge;
    axi_write_at(REG_CTRL, CMD_ABORT, 4'hF, 0, response, accepted);
    fall_edge = 2 * transfer_edge(accepted) - 1 + 4;
    while (clk_cycle < fall_edge) begin
      @(posedge clk);
      if (tap_ready !== '1)
        fail($sformatf("%s: taps ready %b before the fourth clk edge after ABORT was written", what,
                       tap_ready));
    end
    @(posedge clk);
    if (tap_ready !== '0)
      fail($sformatf("%s: taps ready %b after the fourth clk edge after ABORT was written", what,
                     tap_ready));
  endtask

  // ABORT in mid-row with every lane taking, then a stream that must come out exact
  task automatic abort_mid_row(input config_t cfg, input int row, input string what);
    begin_stream();
    add_frame(cfg, STYLE_SMOOTH);
    start_stream(cfg);
    wait_sent(row * COLUMNS + 100 + $urandom_range(300), 20000, what);
    clear_irq();
    abort_timed(what);
    wait_clk(20);
    expect_irq(IRQ_CMD_ERROR, 1'b0, what);
    clear_irq();
    wait_status(STREAM_MASK, STREAM_STOPPED, 2000, what);
    discard_stream();
    power_up_wait(what);
    begin_stream();
    add_frame(cfg, STYLE_EDGES);
    add_frame(cfg, STYLE_SMOOTH);
    command(CMD_START);
    wait_sent(frame_end[1], 20000, what);
    flush_and_check({"stream after ", what});
  endtask

  // end of stream after frames of several heights, and FLUSH in mid-frame
  task automatic test_flush();
    config_t configs [$];
    int styles [$];
    config_t cfg;
    logic [31:0] data;
    logic [1:0] response;
    longint accepted;
    longint base_edge;

    for (int rows = 2; rows <= 7; rows += (rows < 3) ? 1 : 2) begin
      configs.push_back(smooth_config(rows));
      styles.push_back(STYLE_SMOOTH);
    end
    run_frames(configs, styles, "frames of several heights");

    // flush alone after one frame of each height
    for (int rows = 2; rows <= 8; rows += 3) begin
      configs.delete();
      styles.delete();
      configs.push_back(smooth_config(rows));
      styles.push_back(STYLE_EDGES);
      run_frames(configs, styles, $sformatf("flush after %0d rows", rows));
    end

    // FLUSH in mid-frame while the phase engine has the next frame ready
    cfg = smooth_config(6);
    begin_stream();
    add_frame(cfg, STYLE_SMOOTH);
    add_frame(cfg, STYLE_SMOOTH);
    start_stream(cfg);
    wait_sent(2 * COLUMNS + 77, 20000, "mid-frame flush");
    for (int k = 0; k < STRIPS; k++)
      tap_limit[k] = frame_end[0];
    clear_irq();
    command(CMD_FLUSH);
    read_reg(REG_STATUS, data);
    if ((data & STREAM_MASK) != STREAM_DRAIN)
      fail($sformatf("STATUS %08h after FLUSH in mid-frame, expected DRAIN", data));
    wait_status(STREAM_MASK, STREAM_STOPPED, 20000, "mid-frame flush");
    close_stream(0, "mid-frame flush");
    expect_irq(IRQ_FLUSH_DONE, 1'b1, "mid-frame flush");
    if (tap_ready != 0)
      fail("taps ready after the flush");

    // refused in every state but RUN
    command_checked(CMD_FLUSH, 1'b1, "FLUSH while STOPPED");

    // ABORT in mid-frame, then a clean stream
    cfg = smooth_config(4);
    begin_stream();
    add_frame(cfg, STYLE_SMOOTH);
    start_stream(cfg);
    wait_sent(COLUMNS + 300, 20000, "abort");
    command_checked(CMD_ABORT | CMD_FLUSH, 1'b1, "ABORT with FLUSH");
    wait_status(STREAM_MASK, STREAM_STOPPED, 2000, "abort");
    discard_stream();
    if (tap_ready != 0)
      fail("taps ready after ABORT");
    power_up_wait("restart after ABORT");
    expect_irq(IRQ_PWR_ON, 1'b0, "restart after ABORT");
    begin_stream();
    add_frame(cfg, STYLE_SMOOTH);
    command(CMD_START);
    wait_status(STREAM_MASK, STREAM_RUN, 200, "START after ABORT");
    wait_sent(frame_end[0], 20000, "after abort");
    flush_and_check("stream after ABORT");

    // ABORT while real centre pixels are in flight
    abort_mid_row(cfg, 1, "ABORT in row 1");
    abort_mid_row(cfg, 2, "ABORT in row 2");

    // FLUSH before any pixel gives no heights
    begin_stream();
    command(CMD_START);
    wait_status(STREAM_MASK, STREAM_RUN, 200, "START with no pixels");
    command(CMD_FLUSH);
    wait_status(STREAM_MASK, STREAM_STOPPED, 200, "FLUSH with no pixels");
    close_stream(-1, "FLUSH with no pixels");
    expect_irq(IRQ_CMD_ERROR, 1'b0, "FLUSH with no pixels");
    clear_irq();

    // a second and a third ABORT while the first one resets the partitions
    command(CMD_START);
    wait_status(STREAM_MASK, STREAM_RUN, 200, "START before repeated ABORT");
    clear_irq();
    @(posedge s_axi_aclk);
    base_edge = aclk_cycle + 2;
    for (int repeat_index = 0; repeat_index < 3; repeat_index++) begin
      axi_write_at(REG_CTRL, CMD_ABORT, 4'hF, base_edge + 3 * repeat_index, response, accepted);
      if (accepted != base_edge + 3 * repeat_index)
        fail("bench: repeated ABORT not accepted on its edge");
    end
    wait_clk(20);
    expect_irq(IRQ_CMD_ERROR, 1'b0, "ABORT during the reset of an earlier ABORT");
    power_up_wait("restart after repeated ABORT");
    expect_irq(IRQ_PWR_ON, 1'b0, "restart after repeated ABORT");
    clear_irq();

    // START with BIST in one write: START is taken, BIST refused
    begin_stream();
    add_frame(cfg, STYLE_SMOOTH);
    command_checked(CMD_START | CMD_BIST, 1'b1, "START with BIST");
    read_reg(REG_STATUS, data);
    if ((data & STREAM_MASK) != STREAM_RUN || data[ST_BIST_BUSY])
      fail($sformatf("STATUS %08h after START with BIST", data));
    wait_sent(frame_end[0], 20000, "START with BIST");
    flush_and_check("stream after START with BIST");
    lane_counts_match("flush");
  endtask

  // power-down and power-up around streams
  task automatic test_power();
    config_t cfg;
    logic [31:0] data;
    logic [1:0] response;
    longint accepted;
    logic [31:0] refused [$];
    int flush_offset;
    cfg = smooth_config(4);
    refused = '{CMD_START, CMD_ABORT, CMD_BIST};

    // request in mid-row, the phase engine finishes the frame
    begin_stream();
    add_frame(cfg, STYLE_SMOOTH);
    start_stream(cfg);
    wait_sent(COLUMNS + 211, 20000, "power-down mid-row");
    clear_irq();
    #(period_ns * 0.4);
    pwr_off_req = 1'b1;
    wait_ack(1'b1, 20000, "power-down mid-row");
    close_stream(0, "power-down mid-row");
    read_reg(REG_STATUS, data);
    if ((data & 32'h8F) != 32'h82)
      fail($sformatf("STATUS %08h while powered down", data));
    expect_irq(IRQ_PWR_REQ, 1'b1, "power-down mid-row");
    expect_irq(IRQ_PWR_OFF, 1'b1, "power-down mid-row");
    command_checked(CMD_START, 1'b1, "START while powered down");
    command_checked(CMD_ABORT, 1'b1, "ABORT while powered down");

    // Every command is refused where it reaches the core, so CMD_ERROR sets on the same edge.
    refusal_edge(CMD_FLUSH, flush_offset);
    foreach (refused[i]) begin
      int offset;
      refusal_edge(refused[i], offset);
      if (offset != flush_offset)
        fail($sformatf("CMD_ERROR of refused command %02h set after %0d edges, of FLUSH after %0d",
                       refused[i], offset, flush_offset));
    end
    pwr_good = 1'b0;
    wait_clk(50);
    pwr_good = 1'b1;
    wait_clk(5);
    clear_irq();

    // The ABORT reaches the core about 12 cycles after the request falls, inside the 16-cycle
    // hold that follows the synchroniser.
    @(posedge s_axi_aclk);
    settle();
    pwr_off_req = 1'b0;
    axi_write_at(REG_CTRL, CMD_ABORT, 4'hF, aclk_cycle + 4, response, accepted);
    wait_ack(1'b0, 200, "power-up");
    power_up_wait("power-up");
    expect_irq(IRQ_CMD_ERROR, 1'b1, "ABORT during the power-up hold");
    expect_irq(IRQ_PWR_ON, 1'b1, "power-up");
    begin_stream();
    add_frame(cfg, STYLE_SMOOTH);
    add_frame(cfg, STYLE_SMOOTH);
    command(CMD_START);
    wait_status(STREAM_MASK, STREAM_RUN, 200, "START after power-up");
    wait_sent(frame_end[1], 20000, "after power-up");
    flush_and_check("stream after power-up");

    // request while the phase engine keeps offering the next frame
    begin_stream();
    add_frame(cfg, STYLE_SMOOTH);
    add_frame(cfg, STYLE_SMOOTH);
    start_stream(cfg);
    wait_sent(2 * COLUMNS + 5, 20000, "power-down with next frame");
    for (int k = 0; k < STRIPS; k++)
      tap_limit[k] = frame_end[0];
    pwr_off_req = 1'b1;
    wait_ack(1'b1, 20000, "power-down with next frame");
    close_stream(0, "power-down with next frame");
    wait_clk(30);
    pwr_off_req = 1'b0;
    power_up_wait("power-up after next frame");
    begin_stream();
    add_frame(cfg, STYLE_SMOOTH);
    command(CMD_START);
    wait_sent(frame_end[0], 20000, "after power-up");
    flush_and_check("stream after power-down with next frame");

    // the phase engine stops in mid-frame, ABORT lets the power-down go on
    begin_stream();
    add_frame(cfg, STYLE_SMOOTH);
    set_allow(COLUMNS + 300);
    start_stream(cfg);
    wait_sent(COLUMNS + 300, 20000, "stopped engine");
    clear_irq();
    pwr_off_req = 1'b1;
    wait_clk(600);
    if (pwr_off_ack !== 1'b0)
      fail("pwr_off_ack rose before the frame in progress was complete");
    expect_irq(IRQ_PWR_REQ, 1'b1, "request with a stopped engine");
    read_reg(REG_STATUS, data);
    if ((data & STREAM_MASK) != STREAM_DRAIN || !data[ST_PWR_REQ])
      fail($sformatf("STATUS %08h during a power-off drain", data));
    command_checked(CMD_FLUSH, 1'b1, "FLUSH during a power-off drain");
    command(CMD_ABORT);
    wait_ack(1'b1, 400, "ABORT during a power-off drain");
    discard_stream();
    pwr_off_req = 1'b0;
    power_up_wait("power-up after ABORT");
    begin_stream();
    add_frame(cfg, STYLE_SMOOTH);
    command(CMD_START);
    wait_sent(frame_end[0], 20000, "after ABORT");
    flush_and_check("stream after ABORT");

    // FLUSH first, then a power-off request: one drain serves both
    begin_stream();
    add_frame(cfg, STYLE_SMOOTH);
    add_frame(cfg, STYLE_SMOOTH);
    start_stream(cfg);
    wait_sent(COLUMNS + 50, 20000, "flush and power-down");
    for (int k = 0; k < STRIPS; k++)
      tap_limit[k] = frame_end[0];
    clear_irq();
    command(CMD_FLUSH);
    pwr_off_req = 1'b1;
    wait_ack(1'b1, 20000, "flush and power-down");
    close_stream(0, "flush and power-down");
    expect_irq(IRQ_FLUSH_DONE, 1'b1, "flush and power-down");
    expect_irq(IRQ_CMD_ERROR, 1'b0, "flush and power-down");
    wait_clk(10);
    pwr_off_req = 1'b0;
    power_up_wait("power-up after flush");

    // loss of pwr_good with the stream running
    begin_stream();
    add_frame(cfg, STYLE_SMOOTH);
    start_stream(cfg);
    wait_sent(COLUMNS + 400, 20000, "pwr_good loss");
    #(period_ns * 0.6);
    pwr_good = 1'b0;
    wait_ack(1'b1, 20, "pwr_good loss");
    wait_status(STREAM_MASK, STREAM_STOPPED, 200, "pwr_good loss");
    if (tap_ready != 0)
      fail("taps ready with pwr_good low");
    discard_stream();
    wait_clk(30);
    pwr_good = 1'b1;
    wait_ack(1'b0, 200, "pwr_good back");
    power_up_wait("pwr_good back");
    begin_stream();
    add_frame(cfg, STYLE_SMOOTH);
    command(CMD_START);
    wait_sent(frame_end[0], 20000, "after pwr_good loss");
    flush_and_check("stream after pwr_good loss");
    lane_counts_match("power");
  endtask

  // memory BIST
  task automatic test_bist();
    config_t cfg;
    logic [31:0] data;
    longint started;
    cfg = smooth_config(3);

    // alone, with the taps offering words and a START refused
    for (int k = 0; k < STRIPS; k++)
      tap_queue[k].push_back(48'hBEEF_0000_0000);
    taps_must_idle = 1'b1;
    clear_irq();
    command(CMD_BIST);
    started = clk_cycle;
    wait_status(32'h40, 32'h40, 40, "BIST alone starts");
    expect_reg(REG_BIST_RESULT, 32'hFFFF_FFFF, 32'h0, "BIST_RESULT while running");
    command_checked(CMD_START, 1'b1, "START during BIST");
    wait_status(32'h40, 32'h00, BIST_CYCLES + 100, "BIST alone");
    $display("BIST alone ended within %0d cycles", clk_cycle - started);
    expect_reg(REG_BIST_RESULT, 32'hFFFF_FFFF, BIST_ALL_PASS, "BIST alone");
    expect_irq(IRQ_BIST_DONE, 1'b1, "BIST alone");
    expect_reg(REG_STATUS, STREAM_MASK, STREAM_STOPPED, "BIST alone");
    clear_irq();
    taps_must_idle = 1'b0;
    for (int k = 0; k < STRIPS; k++)
      tap_queue[k].delete();

    // refused during traffic
    begin_stream();
    add_frame(cfg, STYLE_SMOOTH);
    add_frame(cfg, STYLE_SMOOTH);
    start_stream(cfg);
    wait_sent(COLUMNS + 100, 20000, "BIST during traffic");
    command_checked(CMD_BIST, 1'b1, "BIST during traffic");
    expect_reg(REG_STATUS, 32'h40, 32'h00, "BIST during traffic");
    wait_sent(frame_end[1], 20000, "BIST during traffic");
    flush_and_check("stream with BIST refused");
    expect_reg(REG_BIST_RESULT, 32'hFFFF_FFFF, BIST_ALL_PASS, "BIST refused during traffic");

    // refused with the partitions off
    pwr_off_req = 1'b1;
    wait_ack(1'b1, 2000, "BIST with partitions off");
    command_checked(CMD_BIST, 1'b1, "BIST with partitions off");
    expect_reg(REG_STATUS, 32'h40, 32'h00, "BIST with partitions off");
    pwr_off_req = 1'b0;
    power_up_wait("power-up after BIST refused");

    // cut by a power-down
    clear_irq();
    command(CMD_BIST);
    wait_clk(1500);
    pwr_off_req = 1'b1;
    wait_ack(1'b1, 2000, "BIST cut by power-down");
    expect_reg(REG_BIST_RESULT, 32'hFFFF_FFFF, BIST_ALL_ABORTED, "BIST cut by power-down");
    pwr_off_req = 1'b0;
    power_up_wait("power-up after BIST cut");

    // cut by ABORT
    command(CMD_BIST);
    wait_clk(700);
    command(CMD_ABORT);
    wait_status(32'h40, 32'h00, 400, "BIST cut by ABORT");
    expect_reg(REG_BIST_RESULT, 32'hFFFF_FFFF, BIST_ALL_ABORTED, "BIST cut by ABORT");
    power_up_wait("after BIST ABORT");

    // register reset during a run, the result lands in the cleared register
    command(CMD_BIST);
    wait_clk(900);
    @(posedge s_axi_aclk);
    settle();
    s_axi_aresetn = 1'b0;
    repeat (3) @(posedge s_axi_aclk);
    settle();
    s_axi_aresetn = 1'b1;
    expect_reg(REG_BIST_RESULT, 32'hFFFF_FFFF, 32'h0, "BIST_RESULT after register reset");
    wait_status(32'h40, 32'h00, BIST_CYCLES, "BIST across register reset");
    expect_reg(REG_BIST_RESULT, 32'hFFFF_FFFF, BIST_ALL_PASS, "BIST across register reset");

    // cut by a core reset
    command(CMD_BIST);
    wait_clk(1200);
    core_reset_assert();
    wait_clk(10);
    core_reset_release();
    wait_clk(30);
    expect_reg(REG_BIST_RESULT, 32'hFFFF_FFFF, BIST_ALL_ABORTED, "BIST cut by core reset");
    power_up_wait("power-up after core reset");

    // a stream after all that
    begin_stream();
    add_frame(cfg, STYLE_EDGES);
    add_frame(cfg, STYLE_SMOOTH);
    start_stream(cfg);
    wait_sent(frame_end[1], 20000, "stream after BIST");
    flush_and_check("stream after BIST");
    lane_counts_match("bist");
  endtask

  // SRAM read faults under BIST
  task automatic bist_run_checked(input logic [31:0] expected, input string what);
    logic [31:0] data;
    clear_irq();
    command(CMD_BIST);
    wait_status(32'h40, 32'h40, 40, {what, " starts"});
    wait_status(32'h40, 32'h00, BIST_CYCLES + 100, what);
    expect_irq(IRQ_BIST_DONE, 1'b1, what);
    clear_irq();
    read_reg(REG_BIST_RESULT, data);
    $display("%s: BIST_RESULT %08h", what, data);
    for (int strip = 0; strip < STRIPS; strip++)
      for (int memory = 0; memory < 4; memory++)
        if (data[8 * strip + 2 * memory +: 2] !== expected[8 * strip + 2 * memory +: 2])
          fail($sformatf("%s: strip %0d SRAM %0d has code %0d, expected %0d (BIST_RESULT %08h)",
                         what, strip, memory, data[8 * strip + 2 * memory +: 2],
                         expected[8 * strip + 2 * memory +: 2], data));
  endtask

  task automatic bist_with_faults(input hmg_sram_fault_pkg::fault_t armed [$], input string what);
    logic [31:0] expected;
    int taken;
    expected = BIST_ALL_PASS;
    foreach (armed[i])
      expected[8 * armed[i].strip + 2 * armed[i].memory +: 2] = 2'd2;
    taken = hmg_sram_fault_pkg::taken;
    hmg_sram_fault_pkg::faults = armed;
    bist_run_checked(expected, what);
    if (hmg_sram_fault_pkg::taken != taken + armed.size())
      fail($sformatf("%s: %0d of %0d wrong bits returned by the SRAM models", what,
                     hmg_sram_fault_pkg::taken - taken, armed.size()));
    hmg_sram_fault_pkg::faults.delete();
  endtask

  // Each strip in turn gets one wrong bit, in another SRAM, element and background, and the
  // last of these is in the final read of the run. Then strip 0 gets one in each SRAM.
  task automatic test_sram_fault();
    hmg_sram_fault_pkg::fault_t armed [$];

    armed = '{'{strip: 0, memory: 0, address: 8'h00, bit_index: 63, read_number: 1}};
    bist_with_faults(armed, "strip 0 even 64-bit, solid up(r0,w1)");
    armed = '{'{strip: 1, memory: 1, address: 8'h5A, bit_index: 40, read_number: 4}};
    bist_with_faults(armed, "strip 1 odd 64-bit, solid down(r1,w0)");
    armed = '{'{strip: 2, memory: 2, address: 8'hC3, bit_index: 47, read_number: 8}};
    bist_with_faults(armed, "strip 2 even 48-bit, checkerboard down(r0,w1)");
    armed = '{'{strip: 3, memory: 3, address: 8'hFF, bit_index: 0, read_number: 10}};
    bist_with_faults(armed, "strip 3 odd 48-bit, checkerboard any(r0)");

    armed = '{'{strip: 0, memory: 0, address: 8'h81, bit_index: 0, read_number: 7},
              '{strip: 0, memory: 1, address: 8'h3C, bit_index: 31, read_number: 3},
              '{strip: 0, memory: 2, address: 8'hFE, bit_index: 12, read_number: 9},
              '{strip: 0, memory: 3, address: 8'h01, bit_index: 46, read_number: 5}};
    bist_with_faults(armed, "strip 0, all four SRAMs");

    // the flags clear at the next start
    armed.delete();
    bist_with_faults(armed, "BIST after the faults");
  endtask

  // A write driven here rather than through the master, with its own order of handshakes.
  // The data bus carries the inverted value until WVALID rises, so a register written before
  // its data arrives reads back wrong.
  task automatic write_in_order(input logic [11:0] address, input logic [31:0] data,
                                input int address_delay, input int data_delay,
                                input int response_delay, input string what);
    bit address_done;
    bit data_done;
    int cycle;

    axi_begin(0);
    s_axi_awaddr = address;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = address_delay == 0;
    s_axi_wvalid = data_delay == 0;
    s_axi_wdata = s_axi_wvalid ? data : ~data;
    address_done = 1'b0;
    data_done = 1'b0;
    cycle = 0;
    while (!(address_done && data_done) && cycle <= 40) begin
      @(posedge s_axi_aclk);
      cycle++;
      if (s_axi_awvalid && s_axi_awready)
        address_done = 1'b1;
      if (s_axi_wvalid && s_axi_wready)
        data_done = 1'b1;
      if (s_axi_bvalid)
        fail($sformatf("%s: write response before the write was accepted", what));
      settle();
      s_axi_awvalid = !address_done && cycle >= address_delay;
      s_axi_wvalid = !data_done && cycle >= data_delay;
      s_axi_wdata = s_axi_wvalid ? data : ~data;
    end
    if (!(address_done && data_done)) begin
      fail($sformatf("%s: write never accepted", what));
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      return;
    end

    // write edge
    @(posedge s_axi_aclk);
    if (s_axi_bvalid)
      fail($sformatf("%s: write response before the write edge", what));
    if (s_axi_awready || s_axi_wready)
      fail($sformatf("%s: ready high while the write is applied", what));
    settle();

    // response held back by BREADY
    for (int wait_index = 0; wait_index <= response_delay; wait_index++) begin
      if (wait_index == response_delay)
        s_axi_bready = 1'b1;
      @(posedge s_axi_aclk);
      if (!s_axi_bvalid)
        fail($sformatf("%s: no write response %0d cycles after the write edge", what,
                       wait_index + 1));
      else if (s_axi_bresp !== 2'b00)
        fail($sformatf("%s: write answered %b", what, s_axi_bresp));
      if (s_axi_awready || s_axi_wready)
        fail($sformatf("%s: ready high while a write response waits", what));
      settle();
    end
    s_axi_bready = 1'b0;
    expect_reg(address, 32'hFFFF_FFFF, data, what);
  endtask

  // a second write offered while the response of the first waits on BREADY
  task automatic writes_back_to_back(input logic [11:0] first_address,
                                     input logic [31:0] first_data,
                                     input logic [11:0] second_address,
                                     input logic [31:0] second_data);
    int responses;
    int cycle;
    bit second_done;

    axi_begin(0);
    s_axi_awaddr = first_address;
    s_axi_wdata = first_data;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    @(posedge s_axi_aclk);
    if (!(s_axi_awready && s_axi_wready))
      fail("back-to-back: first write not accepted at once");
    settle();
    s_axi_awaddr = second_address;
    s_axi_wdata = second_data;
    @(posedge s_axi_aclk);
    if (s_axi_awready || s_axi_wready || s_axi_bvalid)
      fail("back-to-back: ready or response before the first write edge");
    settle();

    // the second write must wait while the first response is not taken
    for (int hold = 0; hold < 4; hold++) begin
      @(posedge s_axi_aclk);
      if (s_axi_awready || s_axi_wready)
        fail("back-to-back: second write taken while the first response waits");
      if (!s_axi_bvalid)
        fail("back-to-back: first response dropped while BREADY was low");
      settle();
    end
    s_axi_bready = 1'b1;

    responses = 0;
    second_done = 1'b0;
    cycle = 0;
    while (responses < 2 && cycle < 20) begin
      @(posedge s_axi_aclk);
      cycle++;
      if (s_axi_bvalid) begin
        responses++;
        if (s_axi_bresp !== 2'b00)
          fail($sformatf("back-to-back: response %0d was %b", responses, s_axi_bresp));
        if (responses == 2 && !second_done)
          fail("back-to-back: second response before the second write was accepted");
      end
      if (s_axi_awvalid && s_axi_awready && s_axi_wready)
        second_done = 1'b1;
      settle();
      s_axi_awvalid = !second_done;
      s_axi_wvalid = !second_done;
    end
    if (responses != 2)
      fail($sformatf("back-to-back: %0d responses for two writes", responses));
    s_axi_bready = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    expect_reg(first_address, 32'hFFFF_FFFF, first_data, "back-to-back first write");
    expect_reg(second_address, 32'hFFFF_FFFF, second_data, "back-to-back second write");
  endtask

  // register map
  typedef struct {
    logic [11:0] address;
    logic [31:0] mask;
    logic [31:0] reset;
  } register_t;

  task automatic test_registers();
    register_t writable [$];
    logic [11:0] unmapped [$];
    logic [31:0] data;
    logic [31:0] value;
    logic [1:0] response;
    longint accepted;

    // reset values
    expect_reg(REG_ID, 32'hFFFF_FFFF, {16'h484D, 8'h01, 4'(POLY_ORDER), 4'(STRIPS)}, "ID");
    expect_reg(REG_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL");
    expect_reg(REG_STATUS, 32'hFFFF_FFFF, 32'h001, "STATUS after power-up");
    expect_reg(REG_IRQ_STATUS, 32'hFFFF_FFF7, 32'h0, "IRQ_STATUS");
    expect_reg(REG_BIST_RESULT, 32'hFFFF_FFFF, 32'h0, "BIST_RESULT");
    for (int k = 0; k < STRIPS; k++)
      expect_reg(REG_LANE_COUNT + 12'(4 * k), 32'hFFFF_FFFF, 32'h0, "LANE_COUNT");

    writable.push_back('{REG_IRQ_ENABLE, 32'h0000_003F, 32'h0});
    writable.push_back('{REG_FRAME_HEIGHT, 32'h0000_0FFF, 32'd480});
    writable.push_back('{REG_DIS_MAX, 32'h0000_FFFF, 32'h0200});
    writable.push_back('{REG_MOD_MIN, 32'h0000_FFFF, 32'h1010});
    writable.push_back('{REG_LAP_MAX0, 32'h0000_FFFF, 32'h0400});
    writable.push_back('{REG_LAP_MAX1, 32'h0000_FFFF, 32'h0400});
    for (int k = 0; k < 4; k++) begin
      logic [31:0] mask;
      mask = (k <= POLY_ORDER) ? 32'h0000_FFFF : 32'h0;
      writable.push_back('{REG_COEF0 + 12'(4 * k), mask, (k == 1) ? 32'h4000 : 32'h0});
      writable.push_back('{REG_COEF1 + 12'(4 * k), mask, (k == 1) ? 32'h4000 : 32'h0});
    end
    foreach (writable[i])
      expect_reg(writable[i].address, 32'hFFFF_FFFF, writable[i].reset & writable[i].mask,
                 "reset value");

    // full words, then each byte lane alone
    foreach (writable[i]) begin
      value = $urandom;
      write_reg(writable[i].address, value);
      expect_reg(writable[i].address, 32'hFFFF_FFFF, value & writable[i].mask, "read back");
      for (int lane = 0; lane < 4; lane++) begin
        logic [31:0] update;
        logic [31:0] strobe_mask;
        update = $urandom;
        strobe_mask = 32'hFF << (8 * lane);
        axi_write_at(writable[i].address | 12'(lane), update, 4'(1 << lane), 0, response, accepted);
        if (response !== 2'b00)
          fail("strobed write answered an error");
        value = (value & ~strobe_mask) | (update & strobe_mask);
        expect_reg(writable[i].address, 32'hFFFF_FFFF, value & writable[i].mask, "byte strobe");
      end
      axi_write_at(writable[i].address, 32'hFFFF_FFFF, 4'h0, 0, response, accepted);
      expect_reg(writable[i].address, 32'hFFFF_FFFF, value & writable[i].mask, "empty strobe");
    end

    // read-only registers ignore writes
    foreach (writable[i])
      write_reg(writable[i].address, writable[i].reset);
    write_reg(REG_ID, 32'h0);
    write_reg(REG_STATUS, 32'hFFFF_FFFF);
    write_reg(REG_BIST_RESULT, 32'hFFFF_FFFF);
    for (int k = 0; k < STRIPS; k++)
      write_reg(REG_LANE_COUNT + 12'(4 * k), 32'hFFFF_FFFF);
    expect_reg(REG_ID, 32'hFFFF_FFFF, {16'h484D, 8'h01, 4'(POLY_ORDER), 4'(STRIPS)}, "ID written");
    expect_reg(REG_STATUS, 32'hFFFF_FFFF, 32'h001, "STATUS written");
    expect_reg(REG_BIST_RESULT, 32'hFFFF_FFFF, 32'h0, "BIST_RESULT written");
    for (int k = 0; k < STRIPS; k++)
      expect_reg(REG_LANE_COUNT + 12'(4 * k), 32'hFFFF_FFFF, 32'h0, "LANE_COUNT written");

    // unmapped addresses
    unmapped = '{12'h028, 12'h02C, 12'h054, 12'h058, 12'h05C, 12'h070, 12'h07C, 12'h080,
                 12'h100, 12'h414, 12'h810, 12'hFFC};
    foreach (unmapped[i]) begin
      axi_read_at(unmapped[i], 0, data, response, accepted);
      if (response !== 2'b10 || data !== 32'h0)
        fail($sformatf("read of unmapped %03h gave %08h (%b)", unmapped[i], data, response));
      axi_write_at(unmapped[i], 32'hFFFF_FFFF, 4'hF, 0, response, accepted);
      if (response !== 2'b10)
        fail($sformatf("write of unmapped %03h answered %b", unmapped[i], response));
    end
    foreach (writable[i])
      expect_reg(writable[i].address, 32'hFFFF_FFFF, writable[i].reset & writable[i].mask,
                 "after unmapped writes");
    expect_reg(REG_IRQ_STATUS, 32'hFFFF_FFF7, 32'h0, "IRQ_STATUS after unmapped writes");

    // interrupt status and line
    write_reg(REG_IRQ_ENABLE, 32'h0);
    command(CMD_FLUSH);
    wait_clk(12);
    expect_irq(IRQ_CMD_ERROR, 1'b1, "refused FLUSH");
    wait_clk(4);
    if (irq !== 1'b0)
      fail("irq high with every bit disabled");
    write_reg(REG_IRQ_ENABLE, 32'h10);
    wait_clk(4);
    if (irq !== 1'b1)
      fail("irq low with CMD_ERROR set and enabled");
    write_reg(REG_IRQ_STATUS, 32'h2F);
    expect_irq(IRQ_CMD_ERROR, 1'b1, "write of 0 to CMD_ERROR");
    write_reg(REG_IRQ_STATUS, 32'h10);
    expect_irq(IRQ_CMD_ERROR, 1'b0, "write of 1 to CMD_ERROR");
    wait_clk(4);
    if (irq !== 1'b0)
      fail("irq high after CMD_ERROR cleared");
    write_reg(REG_IRQ_ENABLE, 32'h0);

    // read of one address on the edge of a write's handshake and on the edge after it
    for (int trial = 0; trial < 4; trial++) begin
      logic [11:0] address;
      logic [31:0] old_value;
      logic [31:0] new_value;
      logic [31:0] expected;
      logic [31:0] seen;
      longint read_accepted;
      longint write_accepted;
      logic [1:0] write_response;
      longint edge_index;
      int lag;
      address = trial[0] ? REG_FRAME_HEIGHT : REG_MOD_MIN;
      old_value = trial[0] ? 32'h123 : 32'h5A3C;
      new_value = trial[0] ? 32'hABC : 32'hC35A;
      lag = trial / 2;
      expected = lag ? new_value : old_value;
      write_reg(address, old_value);
      @(posedge s_axi_aclk);
      edge_index = aclk_cycle + 3;
      fork
        axi_read_at(address, edge_index + lag, seen, response, read_accepted);
        axi_write_at(address, new_value, 4'hF, edge_index, write_response, write_accepted);
      join
      if (read_accepted != write_accepted + lag)
        fail($sformatf("bench: read and write accepted on edges %0d and %0d", read_accepted,
                       write_accepted));
      if (seen !== expected)
        fail($sformatf("read %0d edges after a write of %03h returned %08h, expected %08h", lag,
                       address, seen, expected));
      expect_reg(address, 32'hFFFF_FFFF, new_value, "value after the colliding write");
    end
    write_reg(REG_FRAME_HEIGHT, 32'd480);
    write_reg(REG_MOD_MIN, 32'h1010);

    // address and data in either order or together, and a response held back
    write_in_order(REG_DIS_MAX, 32'h0000_1357, 0, 0, 0, "address and data together");
    write_in_order(REG_LAP_MAX0, 32'h0000_2468, 0, 3, 0, "address before data");
    write_in_order(REG_LAP_MAX1, 32'h0000_0ACE, 4, 0, 0, "data before address");
    write_in_order(REG_MOD_MIN, 32'h0000_3C5A, 2, 1, 3, "response held back");
    writes_back_to_back(REG_DIS_MAX, 32'h0000_9ABC, REG_LAP_MAX0, 32'h0000_4321);
    write_reg(REG_DIS_MAX, 32'h0200);
    write_reg(REG_LAP_MAX0, 32'h0400);
    write_reg(REG_LAP_MAX1, 32'h0400);
    write_reg(REG_MOD_MIN, 32'h1010);

    w1c_collision();
  endtask

  // s_axi_aclk edge, counted from the base edge, at which a refused command written on edge 2
  // sets CMD_ERROR
  task automatic refusal_edge(input logic [31:0] bits, output int set_offset);
    int seen [int];
    longint base_edge;
    logic [31:0] data;
    logic [1:0] response;
    longint accepted;

    set_offset = -1;
    for (int phase = 0; phase < 3; phase++) begin
      clear_irq();
      @(posedge s_axi_aclk);
      base_edge = aclk_cycle;
      fork
        axi_write_at(REG_CTRL, bits, 4'hF, base_edge + 1, response, accepted);
        for (int poll = 0; poll < 7; poll++) begin
          logic [1:0] read_response;
          longint read_accepted;
          int offset;
          axi_read_at(REG_IRQ_STATUS, base_edge + 2 + phase + 3 * poll, data, read_response,
                      read_accepted);
          offset = int'(transfer_edge(read_accepted) - base_edge);
          if (!seen.exists(offset))
            seen[offset] = data[IRQ_CMD_ERROR];
          else if (seen[offset] != data[IRQ_CMD_ERROR])
            fail($sformatf("CMD_ERROR sets at different edges for identical commands %02h", bits));
        end
      join
      if (accepted != base_edge + 1)
        fail("bench: refused command not accepted on its edge");
    end
    foreach (seen[offset])
      if (set_offset < 0 && seen[offset] == 1 && seen.exists(offset - 1) && seen[offset - 1] == 0)
        set_offset = offset - 1;
    if (set_offset < 0)
      fail($sformatf("IRQ_STATUS.CMD_ERROR never set by refused command %02h", bits));
    clear_irq();
  endtask

  // A refused command sets CMD_ERROR before a second write can follow its CTRL write, so the
  // collision is made with PWR_REQ instead, raised by the pin one aclk edge after the base edge.
  task automatic power_request(input longint base_edge);
    while (aclk_cycle < base_edge + 1)
      @(posedge s_axi_aclk);
    settle();
    pwr_off_req = 1'b1;
  endtask

  task automatic power_request_end(input string what);
    wait_ack(1'b1, 2000, what);
    pwr_off_req = 1'b0;
    power_up_wait(what);
  endtask

  // write of 1 to PWR_REQ in the cycle a power-off request sets it
  task automatic w1c_collision();
    int seen [int];
    int set_offset;
    longint base_edge;
    logic [31:0] data;
    logic [1:0] response;
    longint accepted;

    // edge that sets PWR_REQ, polled every third edge from three phases
    for (int phase = 0; phase < 3; phase++) begin
      clear_irq();
      @(posedge s_axi_aclk);
      base_edge = aclk_cycle + 2;
      fork
        power_request(base_edge);
        for (int poll = 0; poll < 6; poll++) begin
          int offset;
          axi_read_at(REG_IRQ_STATUS, base_edge + phase + 3 * poll, data, response, accepted);
          offset = int'(transfer_edge(accepted) - base_edge);
          if (!seen.exists(offset))
            seen[offset] = data[IRQ_PWR_REQ];
          else if (seen[offset] != data[IRQ_PWR_REQ])
            fail("PWR_REQ sets at different edges for identical requests");
        end
      join
      power_request_end("PWR_REQ calibration");
    end
    set_offset = -1;
    foreach (seen[offset])
      if (set_offset < 0 && seen[offset] == 1 && seen.exists(offset - 1) && seen[offset - 1] == 0)
        set_offset = offset - 1;
    if (set_offset < 0) begin
      fail("IRQ_STATUS.PWR_REQ never set by a power-off request");
      return;
    end
    $display("PWR_REQ sets %0d edges after the base edge", set_offset);

    for (int shift = -1; shift <= 1; shift++) begin
      logic expected;
      clear_irq();
      @(posedge s_axi_aclk);
      base_edge = aclk_cycle + 2;
      fork
        power_request(base_edge);
        axi_write_at(REG_IRQ_STATUS, 32'h20, 4'hF, base_edge + set_offset + shift - 1, response,
                     accepted);
      join
      if (transfer_edge(accepted) != base_edge + set_offset + shift)
        fail("bench: W1C of PWR_REQ not written on its edge");
      expected = shift <= 0;
      wait_clk(8);
      read_reg(REG_IRQ_STATUS, data);
      if (data[IRQ_PWR_REQ] !== expected)
        fail($sformatf("W1C written %0d edges after PWR_REQ set left the bit %b",
                       transfer_edge(accepted) - base_edge - set_offset, data[IRQ_PWR_REQ]));
      power_request_end("PWR_REQ collision");
    end
    clear_irq();
  endtask

  // reset sweep
  // a reset pin moves at one of eight points across an aclk period, counted from an aclk edge
  localparam int SWEEP_POINTS = 8;

  task automatic sweep_point(input int point);
    @(posedge s_axi_aclk);
    #(2.0 * period_ns * (real'(point % SWEEP_POINTS) + 0.5) / real'(SWEEP_POINTS));
  endtask

  // rst_n from one sweep point to another, CORE_RESET read on either side of both of its edges,
  // and a START written just before CORE_RESET rises, which reaches the core in reset
  task automatic core_reset_sweep(input int point, input logic [STRIPS-1:0] ready,
                                  input logic [STRIPS-1:0] valid, input string what);
    logic [1:0] response;
    longint accepted;

    sweep_point(point);
    core_reset_drive(1'b0);
    core_reset_forget();
    fork
      expect_core_entry(ready, valid, what);
      expect_core_reset_at(core_reset_rise_edge() + point % 2, 1'(point % 2), what);
      begin
        axi_write_at(REG_CTRL, CMD_START, 4'hF, core_reset_rise_edge() - 1, response, accepted);
        if (transfer_edge(accepted) != core_reset_rise_edge())
          fail($sformatf("bench: %s: START not written on its edge", what));
      end
    join

    while (clk_cycle < rst_fall_cycle + 8 + point)
      @(posedge clk);
    sweep_point(3 * point + 1);
    core_reset_drive(1'b1);
    expect_core_reset_at(core_reset_fall_edge() + point % 2, 1'(1 - point % 2), what);
    power_up_wait(what);
    expect_irq(IRQ_CMD_ERROR, 1'b0, what);
  endtask

  // s_axi_aresetn from one sweep point to another with irq high from a refused command;
  // irq holds to the second aclk edge after the fall, and a read offered after the first edge
  // that sees the release is served on the fifth
  task automatic register_reset_sweep(input int point, input logic [31:0] refused,
                                      input string what);
    logic [31:0] data;
    logic [1:0] response;
    longint accepted;
    longint release_edge;

    write_reg(REG_IRQ_ENABLE, 32'h10);
    command(refused);
    wait_clk(12);
    if (irq !== 1'b1)
      fail($sformatf("%s: irq low after a refused command", what));

    sweep_point(point);
    s_axi_aresetn = 1'b0;
    repeat (3 + point % 3)
      @(posedge s_axi_aclk);
    sweep_point(5 * point + 3);
    s_axi_aresetn = 1'b1;
    release_edge = aclk_cycle;
    if (irq_at[0] !== 1'b1 || irq_at[1] !== 1'b1 || irq_at[2] !== 1'b1 || irq_at[3] !== 1'b0)
      fail($sformatf("%s: irq on the four aclk edges after the fall %b%b%b%b, expected 1110", what,
                     irq_at[0], irq_at[1], irq_at[2], irq_at[3]));

    axi_read_at(REG_FRAME_HEIGHT, release_edge + 2, data, response, accepted);
    if (accepted != release_edge + 5)
      fail($sformatf("%s: read after the release accepted at edge %0d, expected %0d", what,
                     accepted, release_edge + 5));
    if (data !== 32'd480 || response !== 2'b00)
      fail($sformatf("%s: FRAME_HEIGHT reads %08h (%b)", what, data, response));
    expect_reg(REG_IRQ_STATUS, 32'h3F, 32'h0, what);
    if (irq !== 1'b0)
      fail($sformatf("%s: irq high after the register reset", what));
  endtask

  // s_axi_aresetn low across exactly one aclk edge, with irq high and a write response waiting
  task automatic register_reset_one_edge(input string what);
    logic [31:0] data;
    logic [1:0] response;
    longint accepted;
    longint open_edge;

    write_reg(REG_IRQ_ENABLE, 32'h10);
    command(CMD_FLUSH);
    wait_clk(12);
    if (irq !== 1'b1)
      fail($sformatf("%s: irq low after a refused FLUSH", what));

    // the pins are driven here, with the master idle, so that BREADY stays low
    @(posedge s_axi_aclk);
    settle();
    s_axi_awaddr = REG_DIS_MAX;
    s_axi_wdata = 32'h0000_0999;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b0;
    @(posedge s_axi_aclk);
    if (s_axi_awready !== 1'b1 || s_axi_wready !== 1'b1)
      fail($sformatf("bench: %s: write to DIS_MAX not taken on its edge", what));
    settle();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    @(posedge s_axi_aclk);
    settle();
    if (s_axi_bvalid !== 1'b1)
      fail($sformatf("bench: %s: no write response waiting before the pulse", what));

    s_axi_aresetn = 1'b0;
    @(posedge s_axi_aclk);
    settle();
    s_axi_aresetn = 1'b1;
    open_edge = aclk_cycle + 4;

    // readies rise on R3, and the first read is served on R4
    fork
      begin
        axi_read_at(REG_DIS_MAX, open_edge, data, response, accepted);
        if (accepted != open_edge + 1)
          fail($sformatf("%s: read after the pulse accepted at edge %0d, expected %0d", what,
                         accepted, open_edge + 1));
        if (data !== 32'h0200 || response !== 2'b00)
          fail($sformatf("%s: DIS_MAX reads %08h (%b), expected the reset value 00000200", what,
                         data, response));
      end
      begin
        while (aclk_cycle < open_edge - 1)
          @(posedge s_axi_aclk);
        settle();
        if ({s_axi_awready, s_axi_wready, s_axi_arready} !== 3'b000)
          fail($sformatf("%s: readies %b after R2, expected 000", what,
                         {s_axi_awready, s_axi_wready, s_axi_arready}));
        @(posedge s_axi_aclk);
        settle();
        if ({s_axi_awready, s_axi_wready, s_axi_arready} !== 3'b111)
          fail($sformatf("%s: readies %b after R3, expected 111", what,
                         {s_axi_awready, s_axi_wready, s_axi_arready}));
        repeat (3) begin
          if (s_axi_bvalid !== 1'b0)
            fail($sformatf("%s: BVALID of the write before the pulse on edge %0d", what, aclk_cycle));
          @(posedge s_axi_aclk);
          settle();
        end
      end
    join

    if (irq_at[0] !== 1'b1 || irq_at[1] !== 1'b1 || irq_at[2] !== 1'b1 || irq_at[3] !== 1'b0)
      fail($sformatf("%s: irq on the four aclk edges after the fall %b%b%b%b, expected 1110", what,
                     irq_at[0], irq_at[1], irq_at[2], irq_at[3]));
    expect_reg(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, what);
    expect_reg(REG_IRQ_STATUS, 32'h3F, 32'h0, what);
    if (irq !== 1'b0)
      fail($sformatf("%s: irq high after the register reset", what));
    write_reg(REG_DIS_MAX, 32'h0200);
  endtask

  // s_axi_aresetn falling 0.1 ns before the edge that would complete a write, with the valids
  // and readies high
  task automatic register_reset_before_edge(input logic [11:0] address, input logic [31:0] value,
                                            input logic [31:0] reset_value, input string what);
    logic [31:0] data;
    logic [1:0] response;
    logic [1:0] read_response;
    longint accepted;
    longint read_accepted;
    longint cut_edge;
    longint release_edge;

    @(posedge s_axi_aclk);
    cut_edge = aclk_cycle + 2;
    fork
      axi_write_at(address, value, 4'hF, cut_edge, response, accepted);
      begin
        while (aclk_cycle < cut_edge - 1)
          @(posedge s_axi_aclk);
        #(aclk_rise_time + 2.0 * period_ns - 0.1 - $realtime);
        if ({s_axi_awvalid, s_axi_wvalid, s_axi_awready, s_axi_wready} !== 4'hF)
          fail($sformatf("bench: %s: valids and readies %b before the fall, expected 1111", what,
                         {s_axi_awvalid, s_axi_wvalid, s_axi_awready, s_axi_wready}));
        s_axi_aresetn = 1'b0;
        repeat (3)
          @(posedge s_axi_aclk);
        settle();
        s_axi_aresetn = 1'b1;
        release_edge = aclk_cycle;

        axi_read_at(address, release_edge + 2, data, read_response, read_accepted);
        if (read_accepted != release_edge + 5)
          fail($sformatf("%s: read after the release accepted at edge %0d, expected %0d", what,
                         read_accepted, release_edge + 5));
        if (data !== reset_value || read_response !== 2'b00)
          fail($sformatf("%s: register %03h reads %08h (%b), expected the reset value %08h", what,
                         address, data, read_response, reset_value));
      end
      begin
        while (aclk_cycle < cut_edge + 10) begin
          @(posedge s_axi_aclk);
          if (s_axi_bvalid)
            fail($sformatf("%s: write response on edge %0d for the cut write", what, aclk_cycle));
        end
      end
    join
    if (response !== NO_RESPONSE)
      fail($sformatf("%s: cut write answered %b", what, response));
  endtask

  // rst_n low across exactly one clk edge in BIST, on an aclk edge or between two
  task automatic core_reset_one_edge(input bit on_aclk_edge, input string what);
    clear_irq();
    command(CMD_BIST);
    wait_status(32'h40, 32'h40, 40, what);
    wait_clk(100);

    @(posedge s_axi_aclk);
    if (on_aclk_edge)
      @(posedge clk);
    settle();
    core_reset_drive(1'b0);
    core_reset_forget();
    @(posedge clk);
    if ((clk_cycle % 2 == 1) != on_aclk_edge)
      fail($sformatf("bench: %s: rst_n pulse across clk edge %0d", what, clk_cycle));
    settle();
    core_reset_drive(1'b1);

    fork
      expect_core_entry(4'h0, 4'h0, what);
      // a read takes three edges, so the exit is read one edge later than the first edge it shows
      begin
        expect_core_reset_at(core_reset_rise_edge() + 1, 1'b1, what);
        expect_core_reset_at(core_reset_fall_edge() + 2, 1'b0, what);
      end
    join
    power_up_wait(what);
    expect_reg(REG_BIST_RESULT, 32'hFFFF_FFFF, BIST_ALL_ABORTED, what);
    expect_irq(IRQ_BIST_DONE, 1'b1, what);
  endtask

  // CTRL.BIST with its valids held from before the fall of s_axi_aresetn to the first edge after it
  task automatic register_reset_held_write(input string what);
    logic [31:0] data;
    logic [1:0] response;
    longint accepted;
    longint fall_edge;
    longint release_edge;

    // a BIST issued here would be taken
    clear_irq();
    expect_reg(REG_STATUS, 32'h1CF, 32'h001, {"bench: ", what});

    // the pins are driven here, with the master idle
    @(posedge s_axi_aclk);
    settle();
    if (s_axi_awready !== 1'b1 || s_axi_wready !== 1'b1)
      fail($sformatf("bench: %s: readies %b%b before the fall, expected 11", what, s_axi_awready,
                     s_axi_wready));
    s_axi_awaddr = REG_CTRL;
    s_axi_wdata = CMD_BIST;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b0;
    #(period_ns / 2.0);
    s_axi_aresetn = 1'b0;
    fall_edge = aclk_cycle + 1;

    @(posedge s_axi_aclk);
    if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0)
      fail($sformatf("%s: readies %b%b on edge %0d after the fall, expected 00", what, s_axi_awready,
                     s_axi_wready, aclk_cycle));
    settle();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;

    repeat (3)
      @(posedge s_axi_aclk);
    settle();
    s_axi_aresetn = 1'b1;
    release_edge = aclk_cycle;

    // STATUS read on R4, the first edge that can take a handshake
    axi_read_at(REG_STATUS, release_edge + 2, data, response, accepted);
    if (accepted != release_edge + 5)
      fail($sformatf("%s: STATUS read accepted at edge %0d, expected %0d", what, accepted,
                     release_edge + 5));
    if ((data & 32'h1CF) !== 32'h001 || response !== 2'b00)
      fail($sformatf("%s: STATUS %08h (%b) on edge %0d, expected RUNNING alone, BIST_BUSY 0", what,
                     data, response, accepted));

    // results read once a BIST taken on the fall edge would have ended
    while (aclk_cycle < fall_edge + BIST_CYCLES / 2 + 40)
      @(posedge s_axi_aclk);
    expect_reg(REG_BIST_RESULT, 32'hFFFF_FFFF, 32'h0, what);
    expect_reg(REG_IRQ_STATUS, 32'h3F, 32'h0, what);
  endtask

  height_word_t choice_previous [STRIPS][$];
  height_word_t choice_applied [STRIPS][$];

  task automatic test_reset_sweep();
    config_t cfg;
    logic [31:0] data;
    int outcomes [2];

    // first, so that no earlier error can end the run before it
    register_reset_held_write("CTRL.BIST held to the first edge after s_axi_aresetn falls");

    // core reset in BIST
    for (int point = 0; point < SWEEP_POINTS; point++) begin
      string what;
      what = $sformatf("core reset at point %0d in BIST", point);
      clear_irq();
      command(CMD_BIST);
      wait_status(32'h40, 32'h40, 40, what);
      wait_clk(60 + 37 * point);
      core_reset_sweep(point, 4'h0, 4'h0, what);
      expect_reg(REG_BIST_RESULT, 32'hFFFF_FFFF, BIST_ALL_ABORTED, what);
      expect_irq(IRQ_BIST_DONE, 1'b1, what);
    end
    core_reset_one_edge(1'b1, "rst_n across one clk edge in BIST, on an aclk edge");
    core_reset_one_edge(1'b0, "rst_n across one clk edge in BIST, between aclk edges");

    // core reset in row 1, each stream checked from its first height up to the reset
    cfg = smooth_config(2);
    for (int point = 0; point < SWEEP_POINTS; point++) begin
      string what;
      what = $sformatf("core reset at point %0d in traffic", point);
      begin_stream();
      add_frame(cfg, STYLE_SMOOTH);
      clear_irq();
      start_stream(cfg);
      wait_sent(COLUMNS + 64 + 40 * point, 20000, what);
      core_reset_sweep(point, 4'hF, 4'hF, what);
    end

    // register reset in traffic, the stream going on with its shadow
    cfg = smooth_config(3);
    begin_stream();
    add_frame(cfg, STYLE_SMOOTH);
    add_frame(cfg, STYLE_SMOOTH);
    start_stream(cfg);
    wait_sent(COLUMNS, 20000, "before register resets in traffic");
    for (int point = 0; point < SWEEP_POINTS; point++)
      register_reset_sweep(point, CMD_BIST, $sformatf("register reset at point %0d in traffic", point));
    wait_sent(frame_end[1], 20000, "after register resets in traffic");
    flush_and_check("stream across register resets");

    // register reset in BIST, the result written when the run ends
    clear_irq();
    command(CMD_BIST);
    wait_status(32'h40, 32'h40, 40, "BIST before register resets");
    for (int point = 0; point < SWEEP_POINTS; point++) begin
      register_reset_sweep(point, CMD_START, $sformatf("register reset at point %0d in BIST", point));
      expect_reg(REG_BIST_RESULT, 32'hFFFF_FFFF, 32'h0, "BIST_RESULT after a register reset");
    end
    wait_status(32'h40, 32'h00, BIST_CYCLES, "BIST across register resets");
    expect_reg(REG_BIST_RESULT, 32'hFFFF_FFFF, BIST_ALL_PASS, "BIST across register resets");
    expect_irq(IRQ_BIST_DONE, 1'b1, "BIST across register resets");
    register_reset_one_edge("s_axi_aresetn across one aclk edge");
    register_reset_before_edge(REG_DIS_MAX, 32'h0000_0ACE, 32'h0200,
                               "s_axi_aresetn 0.1 ns before the edge of a DIS_MAX write");
    register_reset_before_edge(REG_CTRL, CMD_APPLY, 32'h0,
                               "s_axi_aresetn 0.1 ns before the edge of a CTRL write");
    expect_reg(REG_STATUS, 32'h10, 32'h0, "APPLY cut by s_axi_aresetn");

    // register reset at a frame start with APPLY pending: the next frame is made with the
    // applied configuration or with the shadow as it was, never with a mixture
    outcomes = '{0, 0};
    for (int trial = 0; trial < SWEEP_POINTS; trial++) begin
      config_t previous;
      config_t applied;
      longint base_edge;
      int outcome;
      string what;
      what = $sformatf("register reset at a frame start, trial %0d", trial);
      previous = smooth_config(2);
      applied = smooth_config(2);
      begin_stream();
      add_frame(previous, STYLE_SMOOTH);
      add_frame(applied, STYLE_SMOOTH);
      for (int k = 0; k < STRIPS; k++) begin
        tap_word_t words [$];
        words = tap_queue[k][frame_end[0]:frame_end[1] - 1];
        merge_frame(previous, words, choice_previous[k]);
        choice_applied[k] = expect_queue[k][frame_end[0]:frame_end[1] - 1];
        captured[k].delete();
      end
      capture_frame = 1;
      set_allow(frame_end[0]);
      start_stream(previous);
      wait_sent(frame_end[0], 20000, what);
      write_config(applied);
      command(CMD_APPLY);

      // taps released on a known edge, the register reset swept across the frame start
      @(posedge s_axi_aclk);
      base_edge = aclk_cycle;
      for (int k = 0; k < STRIPS; k++)
        tap_start_cycle[k] = clk_cycle + 8;
      set_allow(frame_end[1]);
      while (aclk_cycle < base_edge + 1 + trial / 2)
        @(posedge s_axi_aclk);
      sweep_point(trial * 3);
      s_axi_aresetn = 1'b0;
      repeat (3)
        @(posedge s_axi_aclk);
      sweep_point(trial * 5 + 2);
      s_axi_aresetn = 1'b1;
      wait_sent(frame_end[1], 20000, what);
      flush_and_check(what);
      capture_frame = -1;

      outcome = -1;
      for (int k = 0; k < STRIPS; k++) begin
        int lane_outcome;
        lane_outcome = (captured[k] == choice_applied[k]) ? 1 : (captured[k] == choice_previous[k]) ? 0 : -1;
        if (lane_outcome < 0 || (k > 0 && lane_outcome != outcome))
          fail($sformatf("%s: lane %0d frame matches neither configuration whole", what, k));
        outcome = lane_outcome;
      end
      if (outcome >= 0)
        outcomes[outcome]++;
      if (outcome == 1)
        $display("%s: configuration applied", what);
      else if (outcome == 0)
        $display("%s: shadow kept", what);
    end
    if (outcomes[0] == 0 || outcomes[1] == 0)
      fail($sformatf("frame start trials: %0d applied, %0d kept, the sweep must see both", outcomes[1],
                     outcomes[0]));

    // a clean stream at the end
    cfg = smooth_config(2);
    begin_stream();
    add_frame(cfg, STYLE_EDGES);
    add_frame(cfg, STYLE_SMOOTH);
    start_stream(cfg);
    wait_sent(frame_end[1], 20000, "stream after the sweep");
    flush_and_check("stream after the sweep");
    lane_counts_match("reset sweep");
  endtask

  // one process for each test keeps every coroutine small
  bit bench_ready = 1'b0;
  bit test_done = 1'b0;

  initial begin
    wait (bench_ready);
    if (test_name == "workload") begin
      test_workload();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "gaps") begin
      test_gaps();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "skew") begin
      test_skew();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "edges") begin
      test_edges();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "resets") begin
      test_resets();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "config") begin
      test_config();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "flush") begin
      test_flush();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "power") begin
      test_power();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "bist") begin
      test_bist();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "sram_fault") begin
      test_sram_fault();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "registers") begin
      test_registers();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "reset_sweep") begin
      test_reset_sweep();
      test_done = 1'b1;
    end
  end

  // watchdog, about twice the longest run of each test
  initial begin
    string name;
    name = "workload";
    void'($value$plusargs("test=%s", name));
    #((name == "gaps") ? 1_400_000 : (name == "reset_sweep") ? 1_500_000 : 500_000);
    $display("ERROR watchdog expired in test %s", test_name);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("test %s seed %0d clk period %0.3f ns", test_name, seed, period_ns);

    // both resets, then the power-up that follows the core reset
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    repeat (6) @(posedge s_axi_aclk);
    checks_on = 1'b1;
    hmg_sram_fault_pkg::idle_port_counting = 1'b1;
    repeat (2) @(posedge s_axi_aclk);
    settle();
    s_axi_aresetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    wait_clk(4);
    power_up_wait("first power-up");
    if (test_name != "registers")
      clear_irq();

    bench_ready = 1'b1;
    if (!(test_name inside {"workload", "gaps", "skew", "edges", "resets", "config", "flush",
                            "power", "bist", "sram_fault", "registers", "reset_sweep"}))
      fail($sformatf("unknown test %s", test_name));
    else
      wait (test_done);

    for (int k = 0; k < STRIPS; k++)
      if (expect_queue[k].size() != 0)
        fail($sformatf("lane %0d still owes %0d heights at the end", k, expect_queue[k].size()));
    if (hmg_sram_fault_pkg::idle_port_enables != 0)
      fail($sformatf("%0d SRAM clock edges with the idle port enabled, first %s",
                     hmg_sram_fault_pkg::idle_port_enables, hmg_sram_fault_pkg::first_idle_port_enable));
    if (errors == 0) begin
      $display("test %s passed at %0.1f ns", test_name, $realtime);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
