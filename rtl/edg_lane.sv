// Camera lane: correction, gradient, edge detection and sub-pixel fit for one camera.
// The camera interface runs on the free clock and hands processed beats to the datapath behind a clock gate,
// which is two pixels wide up to the candidate queue and one edge wide after it. Fitted edges and the line-end
// token wait in the edge queue for the shared calibration, and the line facts wait in the camera interface.
module edg_lane
  import edg_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        cam_valid,
  input  logic [23:0] cam_data,
  input  logic        cam_last,
  output logic        cam_ready,

  input  logic        active_enable,
  input  logic        enable_now,
  input  logic        bank_now,
  input  logic [14:0] threshold_bank0,
  input  logic [14:0] threshold_bank1,
  output logic        line_start,
  output logic [1:0]  lines_in_flight,

  output logic        item_valid,
  output lane_item_t  item,
  input  logic        item_ready,

  output line_info_t  line_info,
  input  logic        line_done,
  output logic        line_error_event,
  output logic        line_dropped_event,
  output logic        edge_overflow_event,

  input  logic        table_request,
  input  logic        table_tap,
  input  logic        table_write,
  input  logic [8:0]  table_address,
  input  logic [63:0] table_write_data,
  output logic [63:0] table_read_data
);

  // Camera interface
  logic        beat_valid;
  logic        beat_first;
  logic        beat_end;
  logic        beat_bank;
  logic [10:0] beat_index;
  logic [23:0] beat_data;
  logic        count_write;
  logic [11:0] count_value;
  logic        count_overflow;

  edg_camif u_camif (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .cam_valid(cam_valid),
    .cam_data(cam_data),
    .cam_last(cam_last),
    .cam_ready(cam_ready),
    .enable_now(enable_now),
    .bank_now(bank_now),
    .line_start(line_start),
    .lines_in_flight(lines_in_flight),
    .beat_valid(beat_valid),
    .beat_first(beat_first),
    .beat_end(beat_end),
    .beat_bank(beat_bank),
    .beat_index(beat_index),
    .beat_data(beat_data),
    .count_write(count_write),
    .count_value(count_value),
    .count_overflow(count_overflow),
    .line_info(line_info),
    .line_done(line_done),
    .line_error_event(line_error_event),
    .line_dropped_event(line_dropped_event),
    .edge_overflow_event(edge_overflow_event)
  );

  // Table access window
  // A table access comes while the lane is off and idle, so the gate is held open until the word register
  // has taken the read data. The tap is kept so that the read data stays with the requested table.
  logic [1:0]  table_window;
  logic        table_read_tap;
  logic        table_data_load;
  logic        table_data_clk;
  logic [63:0] table_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_window <= '0;
      table_read_tap <= 1'b0;
    end else if (table_request) begin
      table_window <= 2'd2;
      table_read_tap <= table_tap;
    end else if (table_window != 2'd0) begin
      table_window <= table_window - 2'd1;
    end
  end

  // Write data for both taps, held until the SRAM has taken it
  // It drives the SRAM data pins and has no reset, like the SRAM address and write select.
  assign table_data_load = table_request & table_write;

  clock_gate u_table_data_gate (
    .clk(clk),
    .reset_n(rst_n),
    .enable(table_data_load),
    .test_enable(scan_en),
    .gated_clk(table_data_clk)
  );

  always_ff @(posedge table_data_clk) begin
    table_data <= table_write_data;
  end

  // Datapath clock gate
  // It stays open while the lane has a line in flight, so a lane disabled mid-line drains that line and its token.
  logic datapath_enable;
  logic datapath_clk;

  assign datapath_enable = active_enable | enable_now | (lines_in_flight != 2'd0) | table_request | (table_window != 2'd0);

  clock_gate u_datapath_gate (
    .clk(clk),
    .reset_n(rst_n),
    .enable(datapath_enable),
    .test_enable(scan_en),
    .gated_clk(datapath_clk)
  );

  // Beat flags alongside the correction stages
  localparam int CORRECTION_STAGES = 6;

  logic [CORRECTION_STAGES-1:0] delay_valid;
  logic [CORRECTION_STAGES-1:0] delay_first;
  logic [CORRECTION_STAGES-1:0] delay_end;
  logic [CORRECTION_STAGES-1:0] delay_bank;

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_valid <= '0;
      delay_first <= '0;
      delay_end <= '0;
      delay_bank <= '0;
    end else begin
      delay_valid <= {delay_valid[CORRECTION_STAGES-2:0], beat_valid};
      delay_first <= {delay_first[CORRECTION_STAGES-2:0], beat_first & beat_valid};
      delay_end <= {delay_end[CORRECTION_STAGES-2:0], beat_end & beat_valid};
      delay_bank <= {delay_bank[CORRECTION_STAGES-2:0], beat_bank};
    end
  end

  // Correction, one unit and table per tap
  logic [1:0][11:0] corrected;
  logic [1:0][63:0] read_word;

  for (genvar tap = 0; tap < 2; tap++) begin : g_tap
    edg_ffc u_ffc (
      .clk(datapath_clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .beat_valid(beat_valid),
      .beat_index(beat_index),
      .pixel(beat_data[12 * tap +: 12]),
      .corrected(corrected[tap]),
      .table_select(table_request & (table_tap == 1'(tap))),
      .table_write(table_write),
      .table_address(table_address),
      .table_write_data(table_data),
      .read_word(read_word[tap])
    );
  end

  assign table_read_data = read_word[table_read_tap];

  // Gradient
  logic             window_valid;
  logic             window_first;
  logic             window_end;
  logic             window_bank;
  logic             window_complete;
  logic [3:0][14:0] window;

  edg_grad u_grad (
    .clk(datapath_clk),
    .rst_n(rst_n),
    .in_valid(delay_valid[CORRECTION_STAGES-1]),
    .in_first(delay_first[CORRECTION_STAGES-1]),
    .in_end(delay_end[CORRECTION_STAGES-1]),
    .in_bank(delay_bank[CORRECTION_STAGES-1]),
    .pixel_even(corrected[0]),
    .pixel_odd(corrected[1]),
    .out_valid(window_valid),
    .out_first(window_first),
    .out_end(window_end),
    .out_bank(window_bank),
    .out_complete(window_complete),
    .window(window)
  );

  // Edge detection
  logic [1:0]  push_edges;
  logic        push_token;
  logic        push_bank;
  logic [11:0] first_center;
  logic        first_rising;
  logic [15:0] first_numerator;
  logic [16:0] first_denominator;
  logic [11:0] second_center;
  logic        second_rising;
  logic [15:0] second_numerator;
  logic [16:0] second_denominator;

  edg_peak u_peak (
    .clk(datapath_clk),
    .rst_n(rst_n),
    .in_valid(window_valid),
    .in_first(window_first),
    .in_end(window_end),
    .in_bank(window_bank),
    .in_complete(window_complete),
    .window(window),
    .threshold_bank0(threshold_bank0),
    .threshold_bank1(threshold_bank1),
    .push_edges(push_edges),
    .push_token(push_token),
    .push_bank(push_bank),
    .first_center(first_center),
    .first_rising(first_rising),
    .first_numerator(first_numerator),
    .first_denominator(first_denominator),
    .second_center(second_center),
    .second_rising(second_rising),
    .second_numerator(second_numerator),
    .second_denominator(second_denominator),
    .count_write(count_write),
    .count_value(count_value),
    .count_overflow(count_overflow)
  );

  // Candidate queue
  logic        head_valid;
  logic        head_token;
  logic        head_bank;
  logic [11:0] head_center;
  logic        head_rising;
  logic [15:0] head_numerator;
  logic [16:0] head_denominator;

  edg_cand_queue u_cand_queue (
    .clk(datapath_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push_edges(push_edges),
    .push_token(push_token),
    .push_bank(push_bank),
    .first_center(first_center),
    .first_rising(first_rising),
    .first_numerator(first_numerator),
    .first_denominator(first_denominator),
    .second_center(second_center),
    .second_rising(second_rising),
    .second_numerator(second_numerator),
    .second_denominator(second_denominator),
    .head_valid(head_valid),
    .head_token(head_token),
    .head_bank(head_bank),
    .head_center(head_center),
    .head_rising(head_rising),
    .head_numerator(head_numerator),
    .head_denominator(head_denominator)
  );

  // Fit
  logic       fitted_valid;
  lane_item_t fitted_item;

  edg_fit u_fit (
    .clk(datapath_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(head_valid),
    .in_token(head_token),
    .in_bank(head_bank),
    .in_center(head_center),
    .in_rising(head_rising),
    .in_numerator(head_numerator),
    .in_denominator(head_denominator),
    .out_valid(fitted_valid),
    .out_item(fitted_item)
  );

  // Edge queue to the calibration
  edg_edge_queue u_edge_queue (
    .clk(datapath_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(fitted_valid),
    .in_item(fitted_item),
    .item_valid(item_valid),
    .item(item),
    .item_ready(item_ready)
  );

endmodule
