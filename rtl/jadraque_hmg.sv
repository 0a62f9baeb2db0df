module jadraque_hmg (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [47:0] tap0_data,
  input  logic        tap0_valid,
  output logic        tap0_ready,
  input  logic [47:0] tap1_data,
  input  logic        tap1_valid,
  output logic        tap1_ready,
  input  logic [47:0] tap2_data,
  input  logic        tap2_valid,
  output logic        tap2_ready,
  input  logic [47:0] tap3_data,
  input  logic        tap3_valid,
  output logic        tap3_ready,
  output logic [17:0] hgt0_data,
  output logic        hgt0_valid,
  input  logic        hgt0_ready,
  output logic [17:0] hgt1_data,
  output logic        hgt1_valid,
  input  logic        hgt1_ready,
  output logic [17:0] hgt2_data,
  output logic        hgt2_valid,
  input  logic        hgt2_ready,
  output logic [17:0] hgt3_data,
  output logic        hgt3_valid,
  input  logic        hgt3_ready,
  input  logic        s_axi_aclk,
  input  logic        s_axi_aresetn,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic        irq,

  input  logic        pwr_off_req,
  output logic        pwr_off_ack,
  input  logic        pwr_good,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [11:0] scan_in,
  output logic [11:0] scan_out
);

  import hmg_pkg::*;

  // core reset and asynchronous inputs
  logic core_rst_n;
  logic off_request;
  logic power_good;

  hmg_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(core_rst_n)
  );

  hmg_sync2 u_off_request_sync (
    .clk(clk),
    .rst_n(core_rst_n),
    .async_in(pwr_off_req),
    .sync_out(off_request)
  );

  hmg_sync2 u_power_good_sync (
    .clk(clk),
    .rst_n(core_rst_n),
    .async_in(pwr_good),
    .sync_out(power_good)
  );

  // register file
  logic [11:0]          reg_frame_height;
  logic [15:0]          reg_dis_max;
  logic [15:0]          reg_mod_min;
  logic [15:0]          reg_lap_max0;
  logic [15:0]          reg_lap_max1;
  logic [COEF_BITS-1:0] reg_coef0;
  logic [COEF_BITS-1:0] reg_coef1;
  logic                 apply_pending;
  logic [3:0]           command_level;
  logic [6:0]           event_level;
  logic [3:0][31:0]     lane_count;

  logic        running;
  logic [1:0]  stream;
  logic        cfg_loaded;
  logic        bist_busy;
  logic [31:0] bist_result;

  hmg_regfile u_regfile (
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
    .core_rst_n(core_rst_n),
    .test_mode(test_mode),
    .frame_height(reg_frame_height),
    .dis_max(reg_dis_max),
    .mod_min(reg_mod_min),
    .lap_max0(reg_lap_max0),
    .lap_max1(reg_lap_max1),
    .coef0(reg_coef0),
    .coef1(reg_coef1),
    .apply_pending(apply_pending),
    .command(command_level),
    .running(running),
    .off_ack(pwr_off_ack),
    .stream(stream),
    .cfg_loaded(cfg_loaded),
    .bist_busy(bist_busy),
    .off_request(off_request),
    .core_event(event_level),
    .bist_result_in(bist_result),
    .lane_count(lane_count)
  );

  // commands in, events out
  logic [3:0] command_pulse;
  logic       start_command;
  logic       flush_command;
  logic       abort_command;
  logic       bist_command;

  logic flush_done;
  logic bist_done_event;
  logic off_event;
  logic on_event;
  logic align_error;
  logic power_error;
  logic bist_error;
  logic request_event;
  logic load_event;

  hmg_command #(
    .EVENTS(7)
  ) u_command (
    .clk(clk),
    .rst_n(core_rst_n),
    .command_level(command_level),
    .command_pulse(command_pulse),
    .event_pulse({load_event, request_event, align_error | power_error | bist_error, on_event, off_event, bist_done_event, flush_done}),
    .event_level(event_level)
  );

  assign start_command = command_pulse[0];
  assign flush_command = command_pulse[1];
  assign abort_command = command_pulse[2];
  assign bist_command = command_pulse[3];

  // power controller
  logic isolate;
  logic power_strip_rst_n;
  logic strips_on;
  logic stop_request;
  logic stop_done;
  logic strip_rst_n;
  logic clamp_enable;

  hmg_power u_power (
    .clk(clk),
    .rst_n(core_rst_n),
    .off_request(off_request),
    .power_good(power_good),
    .abort_command(abort_command),
    .stop_done(stop_done),
    .isolate(isolate),
    .strip_rst_n(power_strip_rst_n),
    .off_ack(pwr_off_ack),
    .running(running),
    .strips_on(strips_on),
    .stop_request(stop_request),
    .command_error(power_error),
    .off_event(off_event),
    .on_event(on_event),
    .request_event(request_event)
  );

  // test mode takes the pin as the partition reset and opens the clamps
  assign strip_rst_n = test_mode ? rst_n : power_strip_rst_n;
  assign clamp_enable = isolate & ~test_mode;

  // configuration shadow
  logic [11:0]          cfg_frame_height;
  logic [7:0]           cfg_mod_min0;
  logic [7:0]           cfg_mod_min1;
  logic [15:0]          cfg_lap_max0;
  logic [15:0]          cfg_lap_max1;
  logic [COEF_BITS-1:0] cfg_coef0;
  logic [COEF_BITS-1:0] cfg_coef1;
  logic [15:0]          cfg_dis_max;
  logic                 frame_start;

  hmg_shadow u_shadow (
    .clk(clk),
    .rst_n(core_rst_n),
    .frame_start(frame_start),
    .apply_pending(apply_pending),
    .frame_height(reg_frame_height),
    .mod_min(reg_mod_min),
    .lap_max0(reg_lap_max0),
    .lap_max1(reg_lap_max1),
    .coef0(reg_coef0),
    .coef1(reg_coef1),
    .dis_max(reg_dis_max),
    .cfg_frame_height(cfg_frame_height),
    .cfg_mod_min0(cfg_mod_min0),
    .cfg_mod_min1(cfg_mod_min1),
    .cfg_lap_max0(cfg_lap_max0),
    .cfg_lap_max1(cfg_lap_max1),
    .cfg_coef0(cfg_coef0),
    .cfg_coef1(cfg_coef1),
    .cfg_dis_max(cfg_dis_max),
    .cfg_loaded(cfg_loaded),
    .load_event(load_event)
  );

  // alignment controller
  logic [3:0]      written;
  logic [3:0][3:0] free_report;
  logic            tap_clear;
  logic            tap_accept;
  logic            tap_drain;
  logic            pop_frame;
  logic            pop;
  logic            flush;

  hmg_align u_align (
    .clk(clk),
    .rst_n(core_rst_n),
    .start_command(start_command),
    .flush_command(flush_command),
    .strips_on(strips_on),
    .running(running),
    .off_request(off_request),
    .stop_request(stop_request),
    .stop_done(stop_done),
    .bist_busy(bist_busy),
    .apply_pending(apply_pending),
    .cfg_loaded(cfg_loaded),
    .frame_height(cfg_frame_height),
    .written(written),
    .free_report(free_report),
    .tap_clear(tap_clear),
    .tap_accept(tap_accept),
    .tap_drain(tap_drain),
    .pop_frame(pop_frame),
    .pop(pop),
    .flush(flush),
    .stream(stream),
    .frame_start(frame_start),
    .flush_done(flush_done),
    .command_error(align_error)
  );

  // memory test sequencer
  logic            bist_start;
  logic [3:0]      bist_done;
  logic [15:0]     bist_fail;

  hmg_bist_seq u_bist_seq (
    .clk(clk),
    .rst_n(core_rst_n),
    .bist_command(bist_command),
    .running(running),
    .off_request(off_request),
    .stream_stopped(stream == 2'd0),
    .bist_start(bist_start),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .busy(bist_busy),
    .result(bist_result),
    .done_event(bist_done_event),
    .command_error(bist_error)
  );

  // chains of the top are stitched by the flow
  assign scan_out[11:8] = 4'd0;

  // strip 0
  logic        strip0_valid;
  logic        strip0_flush;
  logic [47:0] strip0_data;
  logic        strip0_hgt_valid;
  logic [17:0] strip0_hgt_data;
  logic        strip0_bist_done;
  logic [3:0]  strip0_bist_fail;
  logic [1:0]  strip0_scan_out;
  logic        lane0_valid;
  logic [17:0] lane0_data;

  hmg_tap_fifo u_tap_fifo0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .tap_valid(tap0_valid),
    .tap_data(tap0_data),
    .tap_ready(tap0_ready),
    .clear(tap_clear),
    .accept(tap_accept),
    .drain(tap_drain),
    .pop_frame(pop_frame),
    .frame_height(cfg_frame_height),
    .pop(pop),
    .flush(flush),
    .written(written[0]),
    .strip_valid(strip0_valid),
    .strip_flush(strip0_flush),
    .strip_data(strip0_data)
  );

  hmg_strip u_strip0 (
    .clk(clk),
    .rst_n(strip_rst_n),
    .tap_valid(strip0_valid),
    .tap_data(strip0_data),
    .flush(strip0_flush),
    .cfg_frame_height(cfg_frame_height),
    .cfg_mod_min0(cfg_mod_min0),
    .cfg_mod_min1(cfg_mod_min1),
    .cfg_lap_max0(cfg_lap_max0),
    .cfg_lap_max1(cfg_lap_max1),
    .cfg_coef0(cfg_coef0),
    .cfg_coef1(cfg_coef1),
    .cfg_dis_max(cfg_dis_max),
    .bist_start(bist_start),
    .bist_done(strip0_bist_done),
    .bist_fail(strip0_bist_fail),
    .hgt_valid(strip0_hgt_valid),
    .hgt_data(strip0_hgt_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[1:0]),
    .scan_out(strip0_scan_out)
  );

  hmg_clamp #(
    .WIDTH(19)
  ) u_clamp_hgt0 (
    .data_in({strip0_hgt_valid, strip0_hgt_data}),
    .enable(clamp_enable),
    .data_out({lane0_valid, lane0_data})
  );

  hmg_clamp #(
    .WIDTH(5)
  ) u_clamp_bist0 (
    .data_in({strip0_bist_done, strip0_bist_fail}),
    .enable(clamp_enable),
    .data_out({bist_done[0], bist_fail[3:0]})
  );

  hmg_clamp #(
    .WIDTH(2)
  ) u_clamp_scan0 (
    .data_in(strip0_scan_out),
    .enable(clamp_enable),
    .data_out(scan_out[1:0])
  );

  hmg_out_fifo u_out_fifo0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .write(lane0_valid),
    .write_data(lane0_data),
    .free_report(free_report[0]),
    .hgt_valid(hgt0_valid),
    .hgt_data(hgt0_data),
    .hgt_ready(hgt0_ready),
    .delivered(lane_count[0])
  );

  // strip 1
  logic        strip1_valid;
  logic        strip1_flush;
  logic [47:0] strip1_data;
  logic        strip1_hgt_valid;
  logic [17:0] strip1_hgt_data;
  logic        strip1_bist_done;
  logic [3:0]  strip1_bist_fail;
  logic [1:0]  strip1_scan_out;
  logic        lane1_valid;
  logic [17:0] lane1_data;

  hmg_tap_fifo u_tap_fifo1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .tap_valid(tap1_valid),
    .tap_data(tap1_data),
    .tap_ready(tap1_ready),
    .clear(tap_clear),
    .accept(tap_accept),
    .drain(tap_drain),
    .pop_frame(pop_frame),
    .frame_height(cfg_frame_height),
    .pop(pop),
    .flush(flush),
    .written(written[1]),
    .strip_valid(strip1_valid),
    .strip_flush(strip1_flush),
    .strip_data(strip1_data)
  );

  hmg_strip u_strip1 (
    .clk(clk),
    .rst_n(strip_rst_n),
    .tap_valid(strip1_valid),
    .tap_data(strip1_data),
    .flush(strip1_flush),
    .cfg_frame_height(cfg_frame_height),
    .cfg_mod_min0(cfg_mod_min0),
    .cfg_mod_min1(cfg_mod_min1),
    .cfg_lap_max0(cfg_lap_max0),
    .cfg_lap_max1(cfg_lap_max1),
    .cfg_coef0(cfg_coef0),
    .cfg_coef1(cfg_coef1),
    .cfg_dis_max(cfg_dis_max),
    .bist_start(bist_start),
    .bist_done(strip1_bist_done),
    .bist_fail(strip1_bist_fail),
    .hgt_valid(strip1_hgt_valid),
    .hgt_data(strip1_hgt_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[3:2]),
    .scan_out(strip1_scan_out)
  );

  hmg_clamp #(
    .WIDTH(19)
  ) u_clamp_hgt1 (
    .data_in({strip1_hgt_valid, strip1_hgt_data}),
    .enable(clamp_enable),
    .data_out({lane1_valid, lane1_data})
  );

  hmg_clamp #(
    .WIDTH(5)
  ) u_clamp_bist1 (
    .data_in({strip1_bist_done, strip1_bist_fail}),
    .enable(clamp_enable),
    .data_out({bist_done[1], bist_fail[7:4]})
  );

  hmg_clamp #(
    .WIDTH(2)
  ) u_clamp_scan1 (
    .data_in(strip1_scan_out),
    .enable(clamp_enable),
    .data_out(scan_out[3:2])
  );

  hmg_out_fifo u_out_fifo1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .write(lane1_valid),
    .write_data(lane1_data),
    .free_report(free_report[1]),
    .hgt_valid(hgt1_valid),
    .hgt_data(hgt1_data),
    .hgt_ready(hgt1_ready),
    .delivered(lane_count[1])
  );

  // strip 2
  logic        strip2_valid;
  logic        strip2_flush;
  logic [47:0] strip2_data;
  logic        strip2_hgt_valid;
  logic [17:0] strip2_hgt_data;
  logic        strip2_bist_done;
  logic [3:0]  strip2_bist_fail;
  logic [1:0]  strip2_scan_out;
  logic        lane2_valid;
  logic [17:0] lane2_data;

  hmg_tap_fifo u_tap_fifo2 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .tap_valid(tap2_valid),
    .tap_data(tap2_data),
    .tap_ready(tap2_ready),
    .clear(tap_clear),
    .accept(tap_accept),
    .drain(tap_drain),
    .pop_frame(pop_frame),
    .frame_height(cfg_frame_height),
    .pop(pop),
    .flush(flush),
    .written(written[2]),
    .strip_valid(strip2_valid),
    .strip_flush(strip2_flush),
    .strip_data(strip2_data)
  );

  hmg_strip u_strip2 (
    .clk(clk),
    .rst_n(strip_rst_n),
    .tap_valid(strip2_valid),
    .tap_data(strip2_data),
    .flush(strip2_flush),
    .cfg_frame_height(cfg_frame_height),
    .cfg_mod_min0(cfg_mod_min0),
    .cfg_mod_min1(cfg_mod_min1),
    .cfg_lap_max0(cfg_lap_max0),
    .cfg_lap_max1(cfg_lap_max1),
    .cfg_coef0(cfg_coef0),
    .cfg_coef1(cfg_coef1),
    .cfg_dis_max(cfg_dis_max),
    .bist_start(bist_start),
    .bist_done(strip2_bist_done),
    .bist_fail(strip2_bist_fail),
    .hgt_valid(strip2_hgt_valid),
    .hgt_data(strip2_hgt_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[5:4]),
    .scan_out(strip2_scan_out)
  );

  hmg_clamp #(
    .WIDTH(19)
  ) u_clamp_hgt2 (
    .data_in({strip2_hgt_valid, strip2_hgt_data}),
    .enable(clamp_enable),
    .data_out({lane2_valid, lane2_data})
  );

  hmg_clamp #(
    .WIDTH(5)
  ) u_clamp_bist2 (
    .data_in({strip2_bist_done, strip2_bist_fail}),
    .enable(clamp_enable),
    .data_out({bist_done[2], bist_fail[11:8]})
  );

  hmg_clamp #(
    .WIDTH(2)
  ) u_clamp_scan2 (
    .data_in(strip2_scan_out),
    .enable(clamp_enable),
    .data_out(scan_out[5:4])
  );

  hmg_out_fifo u_out_fifo2 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .write(lane2_valid),
    .write_data(lane2_data),
    .free_report(free_report[2]),
    .hgt_valid(hgt2_valid),
    .hgt_data(hgt2_data),
    .hgt_ready(hgt2_ready),
    .delivered(lane_count[2])
  );

  // strip 3
  logic        strip3_valid;
  logic        strip3_flush;
  logic [47:0] strip3_data;
  logic        strip3_hgt_valid;
  logic [17:0] strip3_hgt_data;
  logic        strip3_bist_done;
  logic [3:0]  strip3_bist_fail;
  logic [1:0]  strip3_scan_out;
  logic        lane3_valid;
  logic [17:0] lane3_data;

  hmg_tap_fifo u_tap_fifo3 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .tap_valid(tap3_valid),
    .tap_data(tap3_data),
    .tap_ready(tap3_ready),
    .clear(tap_clear),
    .accept(tap_accept),
    .drain(tap_drain),
    .pop_frame(pop_frame),
    .frame_height(cfg_frame_height),
    .pop(pop),
    .flush(flush),
    .written(written[3]),
    .strip_valid(strip3_valid),
    .strip_flush(strip3_flush),
    .strip_data(strip3_data)
  );

  hmg_strip u_strip3 (
    .clk(clk),
    .rst_n(strip_rst_n),
    .tap_valid(strip3_valid),
    .tap_data(strip3_data),
    .flush(strip3_flush),
    .cfg_frame_height(cfg_frame_height),
    .cfg_mod_min0(cfg_mod_min0),
    .cfg_mod_min1(cfg_mod_min1),
    .cfg_lap_max0(cfg_lap_max0),
    .cfg_lap_max1(cfg_lap_max1),
    .cfg_coef0(cfg_coef0),
    .cfg_coef1(cfg_coef1),
    .cfg_dis_max(cfg_dis_max),
    .bist_start(bist_start),
    .bist_done(strip3_bist_done),
    .bist_fail(strip3_bist_fail),
    .hgt_valid(strip3_hgt_valid),
    .hgt_data(strip3_hgt_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[7:6]),
    .scan_out(strip3_scan_out)
  );

  hmg_clamp #(
    .WIDTH(19)
  ) u_clamp_hgt3 (
    .data_in({strip3_hgt_valid, strip3_hgt_data}),
    .enable(clamp_enable),
    .data_out({lane3_valid, lane3_data})
  );

  hmg_clamp #(
    .WIDTH(5)
  ) u_clamp_bist3 (
    .data_in({strip3_bist_done, strip3_bist_fail}),
    .enable(clamp_enable),
    .data_out({bist_done[3], bist_fail[15:12]})
  );

  hmg_clamp #(
    .WIDTH(2)
  ) u_clamp_scan3 (
    .data_in(strip3_scan_out),
    .enable(clamp_enable),
    .data_out(scan_out[7:6])
  );

  hmg_out_fifo u_out_fifo3 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .write(lane3_valid),
    .write_data(lane3_data),
    .free_report(free_report[3]),
    .hgt_valid(hgt3_valid),
    .hgt_data(hgt3_data),
    .hgt_ready(hgt3_ready),
    .delivered(lane_count[3])
  );

endmodule
