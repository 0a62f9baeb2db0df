module hmg_regfile (
  input  logic                          s_axi_aclk,
  input  logic                          s_axi_aresetn,
  // address bits 1:0 and the data above bit 15 are not used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]                   s_axi_awaddr,
  input  logic                          s_axi_awvalid,
  output logic                          s_axi_awready,
  input  logic [31:0]                   s_axi_wdata,
  input  logic [3:0]                    s_axi_wstrb,
  input  logic                          s_axi_wvalid,
  output logic                          s_axi_wready,
  output logic [1:0]                    s_axi_bresp,
  output logic                          s_axi_bvalid,
  input  logic                          s_axi_bready,
  input  logic [11:0]                   s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                          s_axi_arvalid,
  output logic                          s_axi_arready,
  output logic [31:0]                   s_axi_rdata,
  output logic [1:0]                    s_axi_rresp,
  output logic                          s_axi_rvalid,
  input  logic                          s_axi_rready,
  output logic                          irq,

  input  logic                          core_rst_n,
  input  logic                          test_mode,

  output logic [11:0]                   frame_height,
  output logic [15:0]                   dis_max,
  output logic [15:0]                   mod_min,
  output logic [15:0]                   lap_max0,
  output logic [15:0]                   lap_max1,
  output logic [hmg_pkg::COEF_BITS-1:0] coef0,
  output logic [hmg_pkg::COEF_BITS-1:0] coef1,
  output logic                          apply_pending,
  output logic [3:0]                    command,

  input  logic                          running,
  input  logic                          off_ack,
  input  logic [1:0]                    stream,
  input  logic                          cfg_loaded,
  input  logic                          bist_busy,
  input  logic                          off_request,
  input  logic [6:0]                    core_event,
  input  logic [31:0]                   bist_result_in,
  input  logic [3:0][31:0]              lane_count
);

  import hmg_pkg::*;

  localparam logic [9:0] ID_WORD = 10'h000;
  localparam logic [9:0] CTRL_WORD = 10'h001;
  localparam logic [9:0] STATUS_WORD = 10'h002;
  localparam logic [9:0] IRQ_STATUS_WORD = 10'h003;
  localparam logic [9:0] IRQ_ENABLE_WORD = 10'h004;
  localparam logic [9:0] FRAME_HEIGHT_WORD = 10'h005;
  localparam logic [9:0] DIS_MAX_WORD = 10'h006;
  localparam logic [9:0] MOD_MIN_WORD = 10'h007;
  localparam logic [9:0] LAP_MAX0_WORD = 10'h008;
  localparam logic [9:0] LAP_MAX1_WORD = 10'h009;
  localparam logic [9:0] COEF0_WORD = 10'h00C;
  localparam logic [9:0] COEF1_WORD = 10'h010;
  localparam logic [9:0] BIST_RESULT_WORD = 10'h014;
  localparam logic [9:0] LANE_COUNT_WORD = 10'h018;

  localparam logic [31:0] ID_VALUE = {16'h484D, 8'h01, 4'(POLY_ORDER), 4'(STRIPS)};
  localparam logic [COEF_BITS-1:0] COEF_RESET = COEF_BITS'(64'h4000_0000);

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  // core events, stretched to two clk cycles
  logic flush_done_event;
  logic bist_done_event;
  logic off_event;
  logic on_event;
  logic error_event;
  logic request_event;
  logic load_event;

  assign flush_done_event = core_event[0];
  assign bist_done_event = core_event[1];
  assign off_event = core_event[2];
  assign on_event = core_event[3];
  assign error_event = core_event[4];
  assign request_event = core_event[5];
  assign load_event = core_event[6];

  // Both resets are taken on aclk. s_axi_aresetn clears the ready and valid outputs at once, as the
  // protocol asks, and every other register at an aclk edge, so that the core reads the configuration,
  // APPLY_PENDING and the command levels as timed data. The core reset reaches this domain only through
  // its own synchroniser, which the core reset does not clear.
  logic register_reset_n;
  logic core_ready;
  logic core_reset;

  hmg_reset_sync u_register_reset (
    .clk(s_axi_aclk),
    .rst_n(s_axi_aresetn),
    .test_mode(test_mode),
    .rst_sync_n(register_reset_n)
  );

  hmg_reset_sync u_core_reset (
    .clk(s_axi_aclk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .rst_sync_n(core_ready)
  );

  assign core_reset = ~core_ready;

  // the ready and valid outputs open only once the synchronised reset has acted on the state behind them
  logic reset_taken;

  always_ff @(posedge s_axi_aclk or negedge s_axi_aresetn) begin
    if (!s_axi_aresetn) begin
      reset_taken <= 1'b0;
    end else if (!register_reset_n) begin
      reset_taken <= 1'b1;
    end
  end

  function automatic logic mapped(input logic [9:0] word);
    mapped = (word <= LAP_MAX1_WORD) | ((word >= COEF0_WORD) & (word <= BIST_RESULT_WORD)) | ((word >= LANE_COUNT_WORD) & (word <= LANE_COUNT_WORD + 10'd3));
  endfunction

  // write channel
  // Each handshake is taken into one register at its edge, address_taken or data_taken, and the
  // address, data and strobes are loaded beside them at every edge. The write is applied at the
  // next edge from those registers, or from the holding registers for the half that came first.
  // s_axi_aresetn clears the ready outputs at once, so a fall just before a handshake's edge can
  // decide only the one register that takes that handshake: the write is then taken or lost whole,
  // and no input of a register that the core reads moves between edges.
  logic        address_take;
  logic        data_take;
  logic        address_taken;
  logic        data_taken;
  logic [9:0]  taken_word;
  logic [15:0] taken_data;
  logic [1:0]  taken_strobe;
  logic        address_held;
  logic [9:0]  held_word;
  logic        data_held;
  logic [15:0] held_data;
  logic [1:0]  held_strobe;
  logic        address_held_next;
  logic        data_held_next;
  logic        response_next;

  logic        write_accept;
  logic [9:0]  write_word;
  logic [15:0] write_data;
  logic [1:0]  write_strobe;
  logic [15:0] write_mask;
  logic        write_low;

  // Transfers are taken against the ready outputs, as the master sees them, so that nothing is taken
  // at an edge where s_axi_aresetn has already cleared them.
  assign address_take = s_axi_awvalid & s_axi_awready;
  assign data_take = s_axi_wvalid & s_axi_wready;

  always_ff @(posedge s_axi_aclk) begin
    if (!register_reset_n) begin
      address_taken <= 1'b0;
      data_taken <= 1'b0;
      taken_word <= 10'd0;
      taken_data <= 16'd0;
      taken_strobe <= 2'd0;
    end else begin
      address_taken <= address_take;
      data_taken <= data_take;
      taken_word <= s_axi_awaddr[11:2];
      taken_data <= s_axi_wdata[15:0];
      taken_strobe <= s_axi_wstrb[1:0];
    end
  end

  // from here on every term comes from registers of this clock
  assign write_accept = (address_held | address_taken) & (data_held | data_taken);
  assign address_held_next = (address_held | address_taken) & ~write_accept;
  assign data_held_next = (data_held | data_taken) & ~write_accept;
  assign response_next = write_accept | (s_axi_bvalid & ~s_axi_bready);

  assign write_word = address_held ? held_word : taken_word;
  assign write_data = data_held ? held_data : taken_data;
  assign write_strobe = data_held ? held_strobe : taken_strobe;
  assign write_mask = {{8{write_strobe[1]}}, {8{write_strobe[0]}}};
  assign write_low = write_accept & write_strobe[0];

  always_ff @(posedge s_axi_aclk) begin
    if (!register_reset_n) begin
      address_held <= 1'b0;
      held_word <= 10'd0;
      data_held <= 1'b0;
      held_data <= 16'd0;
      held_strobe <= 2'd0;
    end else begin
      address_held <= address_held_next;
      data_held <= data_held_next;
      if (address_taken) begin
        held_word <= taken_word;
      end
      if (data_taken) begin
        held_data <= taken_data;
        held_strobe <= taken_strobe;
      end
    end
  end

  // write handshake, cleared at once by s_axi_aresetn
  logic awready_next;
  logic wready_next;
  logic bvalid_next;

  // a half taken at this edge closes its channel until the write's response has been taken
  assign awready_next = register_reset_n & ~address_take & ~address_held_next & ~response_next;
  assign wready_next = register_reset_n & ~data_take & ~data_held_next & ~response_next;
  assign bvalid_next = register_reset_n & response_next;

  always_ff @(posedge s_axi_aclk) begin
    if (!register_reset_n) begin
      s_axi_bresp <= OKAY;
    end else if (write_accept) begin
      s_axi_bresp <= mapped(write_word) ? OKAY : SLVERR;
    end
  end

  always_ff @(posedge s_axi_aclk or negedge s_axi_aresetn) begin
    if (!s_axi_aresetn) begin
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_bvalid <= 1'b0;
    end else begin
      s_axi_awready <= awready_next & reset_taken;
      s_axi_wready <= wready_next & reset_taken;
      s_axi_bvalid <= bvalid_next & reset_taken;
    end
  end

  // configuration
  logic [5:0] irq_enable;

  always_ff @(posedge s_axi_aclk) begin
    if (!register_reset_n) begin
      irq_enable <= 6'd0;
      frame_height <= 12'd480;
      dis_max <= 16'h0200;
      mod_min <= 16'h1010;
      lap_max0 <= 16'h0400;
      lap_max1 <= 16'h0400;
      coef0 <= COEF_RESET;
      coef1 <= COEF_RESET;
    end else if (write_accept) begin
      if (write_word == IRQ_ENABLE_WORD) begin
        irq_enable <= (irq_enable & ~write_mask[5:0]) | (write_data[5:0] & write_mask[5:0]);
      end
      if (write_word == FRAME_HEIGHT_WORD) begin
        frame_height <= (frame_height & ~write_mask[11:0]) | (write_data[11:0] & write_mask[11:0]);
      end
      if (write_word == DIS_MAX_WORD) begin
        dis_max <= (dis_max & ~write_mask[15:0]) | (write_data[15:0] & write_mask[15:0]);
      end
      if (write_word == MOD_MIN_WORD) begin
        mod_min <= (mod_min & ~write_mask[15:0]) | (write_data[15:0] & write_mask[15:0]);
      end
      if (write_word == LAP_MAX0_WORD) begin
        lap_max0 <= (lap_max0 & ~write_mask[15:0]) | (write_data[15:0] & write_mask[15:0]);
      end
      if (write_word == LAP_MAX1_WORD) begin
        lap_max1 <= (lap_max1 & ~write_mask[15:0]) | (write_data[15:0] & write_mask[15:0]);
      end
      for (int k = 0; k <= POLY_ORDER; k++) begin
        if (write_word == COEF0_WORD + 10'(k)) begin
          coef0[16 * k +: 16] <= (coef0[16 * k +: 16] & ~write_mask[15:0]) | (write_data[15:0] & write_mask[15:0]);
        end
        if (write_word == COEF1_WORD + 10'(k)) begin
          coef1[16 * k +: 16] <= (coef1[16 * k +: 16] & ~write_mask[15:0]) | (write_data[15:0] & write_mask[15:0]);
        end
      end
    end
  end

  // commands: apply is always taken, of the others only the highest
  logic       ctrl_write;
  logic       start_bit;
  logic       flush_bit;
  logic       abort_bit;
  logic       apply_bit;
  logic       bist_bit;
  logic [3:0] issued;
  logic       refused;

  assign ctrl_write = write_low & (write_word == CTRL_WORD);
  assign start_bit = ctrl_write & write_data[0];
  assign flush_bit = ctrl_write & write_data[1];
  assign abort_bit = ctrl_write & write_data[2];
  assign apply_bit = ctrl_write & write_data[3];
  assign bist_bit = ctrl_write & write_data[4];

  always_comb begin
    issued = 4'd0;
    if (abort_bit) begin
      issued[2] = 1'b1;
    end else if (flush_bit) begin
      issued[1] = 1'b1;
    end else if (start_bit) begin
      issued[0] = 1'b1;
    end else if (bist_bit) begin
      issued[3] = 1'b1;
    end
    if (core_reset) begin
      issued = 4'd0;
    end
  end

  assign refused = ({bist_bit, abort_bit, flush_bit, start_bit} != issued);

  // each command is a level for exactly one aclk cycle
  always_ff @(posedge s_axi_aclk) begin
    if (!register_reset_n) begin
      command <= 4'd0;
    end else begin
      command <= issued;
    end
  end

  // a new apply wins over the load that clears the old one
  always_ff @(posedge s_axi_aclk) begin
    if (!register_reset_n) begin
      apply_pending <= 1'b0;
    end else if (apply_bit) begin
      apply_pending <= 1'b1;
    end else if (load_event) begin
      apply_pending <= 1'b0;
    end
  end

  // memory test results; a core reset ends a run with the aborted code
  logic [31:0] bist_result;
  logic        bist_running;
  logic        bist_cut;

  assign bist_cut = core_reset & bist_running;

  always_ff @(posedge s_axi_aclk) begin
    if (!register_reset_n) begin
      bist_result <= 32'd0;
      bist_running <= 1'b0;
    end else if (bist_done_event) begin
      bist_result <= bist_result_in;
      bist_running <= 1'b0;
    end else if (bist_cut) begin
      bist_result <= 32'hFFFF_FFFF;
      bist_running <= 1'b0;
    end else if (bist_busy) begin
      bist_result <= 32'd0;
      bist_running <= 1'b1;
    end
  end

  // interrupt status, set by events and cleared by writing 1
  logic [5:0] irq_status;
  logic [5:0] irq_set;
  logic [5:0] irq_clear;

  assign irq_set = {request_event, error_event | refused, on_event, off_event, bist_done_event | bist_cut, flush_done_event};
  assign irq_clear = (write_low & (write_word == IRQ_STATUS_WORD)) ? write_data[5:0] : 6'd0;

  always_ff @(posedge s_axi_aclk) begin
    if (!register_reset_n) begin
      irq_status <= 6'd0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
    end
  end

  assign irq = |(irq_status & irq_enable);

  // read channel
  // As for writes, the address handshake is taken into one register, read_taken, with the address
  // loaded beside it at every edge, and the read data are taken at the next edge.
  logic        read_take;
  logic        read_taken;
  logic [9:0]  taken_read_word;
  logic        read_next;
  logic [9:0]  read_word;
  logic [31:0] read_value;
  logic [31:0] status;
  logic [63:0] coef0_padded;
  logic [63:0] coef1_padded;
  logic [7:0]  read_group;
  logic [1:0]  read_index;

  // lane counts come from the south band and are copied beside the read mux, so that the address-to-data path stays local
  logic [3:0][31:0] lane_count_copy;

  always_ff @(posedge s_axi_aclk) begin
    lane_count_copy <= lane_count;
  end

  // read handshake, cleared at once by s_axi_aresetn
  logic        arready_next;
  logic        rvalid_next;

  assign read_take = s_axi_arvalid & s_axi_arready;

  always_ff @(posedge s_axi_aclk) begin
    if (!register_reset_n) begin
      read_taken <= 1'b0;
      taken_read_word <= 10'd0;
    end else begin
      read_taken <= read_take;
      taken_read_word <= s_axi_araddr[11:2];
    end
  end

  assign read_next = read_taken | (s_axi_rvalid & ~s_axi_rready);
  assign arready_next = register_reset_n & ~read_take & ~read_next;
  assign rvalid_next = register_reset_n & read_next;
  assign read_word = taken_read_word;
  assign status = {23'd0, core_reset, off_request, bist_busy, cfg_loaded, apply_pending, stream, off_ack, running};
  assign coef0_padded = 64'(coef0);
  assign coef1_padded = 64'(coef1);
  assign read_group = read_word[9:2];
  assign read_index = read_word[1:0];

  always_comb begin
    read_value = 32'd0;
    case (read_word)
      ID_WORD: read_value = ID_VALUE;
      STATUS_WORD: read_value = status;
      IRQ_STATUS_WORD: read_value = {26'd0, irq_status};
      IRQ_ENABLE_WORD: read_value = {26'd0, irq_enable};
      FRAME_HEIGHT_WORD: read_value = {20'd0, frame_height};
      DIS_MAX_WORD: read_value = {16'd0, dis_max};
      MOD_MIN_WORD: read_value = {16'd0, mod_min};
      LAP_MAX0_WORD: read_value = {16'd0, lap_max0};
      LAP_MAX1_WORD: read_value = {16'd0, lap_max1};
      BIST_RESULT_WORD: read_value = bist_result;
      default: begin
        if (read_group == COEF0_WORD[9:2]) begin
          read_value = {16'd0, coef0_padded[16 * read_index +: 16]};
        end else if (read_group == COEF1_WORD[9:2]) begin
          read_value = {16'd0, coef1_padded[16 * read_index +: 16]};
        end else if (read_group == LANE_COUNT_WORD[9:2]) begin
          read_value = lane_count_copy[read_index];
        end
      end
    endcase
  end

  // read data are taken at the edge after the address handshake, where a write whose last handshake
  // was at the same edge is applied and so not seen
  always_ff @(posedge s_axi_aclk) begin
    if (!register_reset_n) begin
      s_axi_rdata <= 32'd0;
      s_axi_rresp <= OKAY;
    end else if (read_taken) begin
      s_axi_rdata <= read_value;
      s_axi_rresp <= mapped(read_word) ? OKAY : SLVERR;
    end
  end

  always_ff @(posedge s_axi_aclk or negedge s_axi_aresetn) begin
    if (!s_axi_aresetn) begin
      s_axi_arready <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end else begin
      s_axi_arready <= arready_next & reset_taken;
      s_axi_rvalid <= rvalid_next & reset_taken;
    end
  end

endmodule
