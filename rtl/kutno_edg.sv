// Kutno-EDG: three camera lanes, one shared calibration and tracking unit, a record stream and APB registers.
// Each lane corrects and differentiates two pixels a clock, fits its edges to 1/64 pixel and queues them.
// The calibration takes one edge a clock from the three lanes, and the tracking unit builds one record per camera line.
module kutno_edg
  import edg_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,

  input  logic        cam0_valid,
  input  logic [23:0] cam0_data,
  input  logic        cam0_last,
  output logic        cam0_ready,

  input  logic        cam1_valid,
  input  logic [23:0] cam1_data,
  input  logic        cam1_last,
  output logic        cam1_ready,

  input  logic        cam2_valid,
  input  logic [23:0] cam2_data,
  input  logic        cam2_last,
  output logic        cam2_ready,

  output logic        rec_tvalid,
  output logic [63:0] rec_tdata,
  output logic        rec_tlast,
  input  logic        rec_tready,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  // Resets
  logic core_rst_n;
  logic apb_rst_n;
  logic core_active_pclk;

  reset_sync u_core_reset (
    .clk(clk),
    .rst_in_n(rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_n)
  );

  reset_sync u_apb_reset (
    .clk(pclk),
    .rst_in_n(presetn),
    .test_mode(test_mode),
    .rst_out_n(apb_rst_n)
  );

  // The APB side sees the core's reset through its own synchronizer
  reset_sync u_core_state_pclk (
    .clk(pclk),
    .rst_in_n(rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_active_pclk)
  );

  // Camera ports as arrays
  logic [LANES-1:0]       cam_valid;
  logic [LANES-1:0][23:0] cam_data;
  logic [LANES-1:0]       cam_last;
  logic [LANES-1:0]       cam_ready;

  assign cam_valid = {cam2_valid, cam1_valid, cam0_valid};
  assign cam_data = {cam2_data, cam1_data, cam0_data};
  assign cam_last = {cam2_last, cam1_last, cam0_last};
  assign cam0_ready = cam_ready[0];
  assign cam1_ready = cam_ready[1];
  assign cam2_ready = cam_ready[2];

  // Settings and lane status
  settings_t [LANES-1:0][1:0] settings;
  logic [LANES-1:0]           active_enable;
  logic [LANES-1:0]           enable_now;
  logic [LANES-1:0]           bank_now;
  logic [LANES-1:0]           line_start;
  logic [LANES-1:0][1:0]      lines_in_flight;

  // Lane items, line facts and events
  logic [LANES-1:0]       item_valid;
  lane_item_t [LANES-1:0] item;
  logic [LANES-1:0]       item_ready;
  line_info_t [LANES-1:0] line_info;
  logic [LANES-1:0]       line_done;
  logic [LANES-1:0]       line_error_event;
  logic [LANES-1:0]       line_dropped_event;
  logic [LANES-1:0]       edge_overflow_event;
  logic [LANES-1:0]       record_dropped_event;
  logic [LANES-1:0][3:0]  shadow_overflow_count;

  // Table access
  logic [LANES-1:0]        table_request;
  logic                    table_tap;
  logic                    table_write;
  logic [8:0]              table_address;
  logic [63:0]             table_write_data;
  logic [LANES-1:0][63:0]  table_read_data;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    edg_lane u_lane (
      .clk(clk),
      .rst_n(core_rst_n),
      .scan_en(scan_en),
      .cam_valid(cam_valid[lane]),
      .cam_data(cam_data[lane]),
      .cam_last(cam_last[lane]),
      .cam_ready(cam_ready[lane]),
      .active_enable(active_enable[lane]),
      .enable_now(enable_now[lane]),
      .bank_now(bank_now[lane]),
      .threshold_bank0(settings[lane][0].threshold),
      .threshold_bank1(settings[lane][1].threshold),
      .line_start(line_start[lane]),
      .lines_in_flight(lines_in_flight[lane]),
      .item_valid(item_valid[lane]),
      .item(item[lane]),
      .item_ready(item_ready[lane]),
      .line_info(line_info[lane]),
      .line_done(line_done[lane]),
      .line_error_event(line_error_event[lane]),
      .line_dropped_event(line_dropped_event[lane]),
      .edge_overflow_event(edge_overflow_event[lane]),
      .table_request(table_request[lane]),
      .table_tap(table_tap),
      .table_write(table_write),
      .table_address(table_address),
      .table_write_data(table_write_data),
      .table_read_data(table_read_data[lane])
    );
  end

  // Shared calibration
  logic      cal_valid;
  cal_item_t cal_item;

  edg_cal u_cal (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .item_valid(item_valid),
    .item(item),
    .item_ready(item_ready),
    .settings(settings),
    .out_valid(cal_valid),
    .out_item(cal_item)
  );

  // Tracking and record assembly
  logic                         record_valid;
  logic [1:0]                   record_camera;
  logic [RECORD_BEATS*64-1:0]   record_data;

  edg_track u_track (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_valid(cal_valid),
    .in_item(cal_item),
    .line_info(line_info),
    .line_done(line_done),
    .settings(settings),
    .active_enable(active_enable),
    .lines_in_flight(lines_in_flight),
    .shadow_overflow_count(shadow_overflow_count),
    .record_valid(record_valid),
    .record_camera(record_camera),
    .record_data(record_data)
  );

  // Record queue and stream output
  edg_rec u_rec (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .record_valid(record_valid),
    .record_camera(record_camera),
    .record_data(record_data),
    .record_dropped_event(record_dropped_event),
    .rec_tvalid(rec_tvalid),
    .rec_tdata(rec_tdata),
    .rec_tlast(rec_tlast),
    .rec_tready(rec_tready)
  );

  // APB slave and the crossing to the core
  logic        cross_request;
  logic [9:0]  cross_address;
  logic        cross_write;
  logic [31:0] cross_write_data;
  logic        cross_acknowledge;
  logic [31:0] cross_read_data;
  logic        cross_error;

  edg_apb u_apb (
    .pclk(pclk),
    .rst_n(apb_rst_n),
    .core_active(core_active_pclk),
    .psel(apb_psel),
    .penable(apb_penable),
    .pwrite(apb_pwrite),
    .paddr(apb_paddr),
    .pwdata(apb_pwdata),
    .prdata(apb_prdata),
    .pready(apb_pready),
    .pslverr(apb_pslverr),
    .cross_request(cross_request),
    .cross_address(cross_address),
    .cross_write(cross_write),
    .cross_write_data(cross_write_data),
    .cross_acknowledge(cross_acknowledge),
    .cross_read_data(cross_read_data),
    .cross_error(cross_error)
  );

  edg_regs u_regs (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .cross_request(cross_request),
    .cross_address(cross_address),
    .cross_write(cross_write),
    .cross_write_data(cross_write_data),
    .cross_acknowledge(cross_acknowledge),
    .cross_read_data(cross_read_data),
    .cross_error(cross_error),
    .settings(settings),
    .active_enable(active_enable),
    .enable_now(enable_now),
    .bank_now(bank_now),
    .line_start(line_start),
    .lines_in_flight(lines_in_flight),
    .line_error_event(line_error_event),
    .line_dropped_event(line_dropped_event),
    .edge_overflow_event(edge_overflow_event),
    .record_dropped_event(record_dropped_event),
    .line_done(line_done),
    .shadow_overflow_count(shadow_overflow_count),
    .table_request(table_request),
    .table_tap(table_tap),
    .table_write(table_write),
    .table_address(table_address),
    .table_write_data(table_write_data),
    .table_read_data(table_read_data)
  );

  // Chains are stitched after placement
  assign scan_out = '0;

endmodule
