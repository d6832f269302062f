// Register file on clk and the core half of the APB crossing.
// A synchronized request loads the bundle into a command register, the access is decoded in the
// next cycle, and the read data and error are held for the APB side before the acknowledge rises.
// A table read waits for the lane's word register, and a table write until the SRAM has written the word.
// The acknowledge falls once the request has.
module edg_regs
  import edg_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    cross_request,
  input  logic [9:0]              cross_address,
  input  logic                    cross_write,
  input  logic [31:0]             cross_write_data,
  output logic                    cross_acknowledge,
  output logic [31:0]             cross_read_data,
  output logic                    cross_error,

  output settings_t [LANES-1:0][1:0] settings,
  output logic [LANES-1:0]        active_enable,
  output logic [LANES-1:0]        enable_now,
  output logic [LANES-1:0]        bank_now,
  input  logic [LANES-1:0]        line_start,
  input  logic [LANES-1:0][1:0]   lines_in_flight,

  input  logic [LANES-1:0]        line_error_event,
  input  logic [LANES-1:0]        line_dropped_event,
  input  logic [LANES-1:0]        edge_overflow_event,
  input  logic [LANES-1:0]        record_dropped_event,
  input  logic [LANES-1:0]        line_done,
  input  logic [LANES-1:0][3:0]   shadow_overflow_count,

  output logic [LANES-1:0]        table_request,
  output logic                    table_tap,
  output logic                    table_write,
  output logic [8:0]              table_address,
  output logic [63:0]             table_write_data,
  input  logic [LANES-1:0][63:0]  table_read_data
);

  // Global register words
  localparam logic [2:0] ID = 3'd0;
  localparam logic [2:0] PARAMS = 3'd1;
  localparam logic [2:0] STATUS = 3'd2;
  localparam logic [2:0] TABLE_SELECT = 3'd4;
  localparam logic [2:0] TABLE_ADDR = 3'd5;
  localparam logic [2:0] TABLE_DATA_LO = 3'd6;
  localparam logic [2:0] TABLE_DATA_HI = 3'd7;

  localparam logic [31:0] PARAMS_VALUE = {8'd0, 8'(RECORD_QUEUE_BEATS), 8'(EDGES_PER_LINE), 4'd0, 4'(STRANDS)};

  // The lane's word register is valid from the fourth cycle after the request.
  // We take it one cycle later.
  localparam logic [2:0] TABLE_READ_WAIT = 3'd5;

  // The SRAM writes at the second edge after the request, and the acknowledge rises two cycles later. That is
  // longer than the 8.6 ns an rst_n assertion can take to reach every register, so an assertion that cancels
  // the write also clears the sequence before the acknowledge.
  localparam logic [2:0] TABLE_WRITE_WAIT = 3'd3;

  // Request from the APB side
  logic request;

  sync_2ff u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .async_in(cross_request),
    .sync_out(request)
  );

  // Access sequence
  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    TABLE_WAIT,
    ACKNOWLEDGED
  } state_t;

  state_t state;
  logic   start;

  assign start = state == IDLE && request;

  // Transfer clock gate
  // The power report shows the command, table and response registers holding through the workload on a
  // running clock. They load only while a transfer is under way, so they are clocked only then.
  logic transfer_clk;

  clock_gate u_transfer_gate (
    .clk(clk),
    .reset_n(rst_n),
    .enable(request || state != IDLE),
    .test_enable(scan_en),
    .gated_clk(transfer_clk)
  );

  // Command, loaded from the bundle only while the request is seen
  logic [9:0]  command_address;
  logic        command_write;
  logic [31:0] command_data;

  always_ff @(posedge transfer_clk or negedge rst_n) begin
    if (!rst_n) begin
      command_address <= '0;
      command_write <= 1'b0;
      command_data <= '0;
    end else if (start) begin
      command_address <= cross_address;
      command_write <= cross_write;
      command_data <= cross_write_data;
    end
  end

  // Address decode
  logic       access;
  logic       global_space;
  logic       camera_space;
  logic [2:0] global_word;
  logic [1:0] camera_select;
  logic [3:0] camera_index;

  assign access = state == ACCESS;
  assign global_space = command_address[9:3] == 7'd0;
  assign camera_space = command_address[9:6] == 4'd1;
  assign global_word = command_address[2:0];
  assign camera_select = command_address[5:4];
  assign camera_index = command_address[3:0];

  // Cameras
  logic [LANES-1:0]        camera_access;
  logic [LANES-1:0][31:0]  camera_read_data;
  logic [LANES-1:0]        camera_error;
  logic [LANES-1:0]        staged_enable;
  logic [LANES-1:0]        pending;

  for (genvar camera = 0; camera < LANES; camera++) begin : g_camera
    assign camera_access[camera] = access && camera_space && camera_select == 2'(camera);

    edg_regs_camera u_camera (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .access(camera_access[camera]),
      .write(command_write),
      .index(camera_index),
      .write_data(command_data[17:0]),
      .read_data(camera_read_data[camera]),
      .error(camera_error[camera]),
      .settings(settings[camera]),
      .active_enable(active_enable[camera]),
      .enable_now(enable_now[camera]),
      .bank_now(bank_now[camera]),
      .staged_enable(staged_enable[camera]),
      .pending(pending[camera]),
      .line_start(line_start[camera]),
      .lines_in_flight(lines_in_flight[camera]),
      .line_error_event(line_error_event[camera]),
      .line_dropped_event(line_dropped_event[camera]),
      .edge_overflow_event(edge_overflow_event[camera]),
      .record_dropped_event(record_dropped_event[camera]),
      .line_done(line_done[camera]),
      .shadow_overflow_count(shadow_overflow_count[camera])
    );
  end

  // Lane status
  logic [LANES-1:0] lane_idle;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_idle
    assign lane_idle[lane] = lines_in_flight[lane] == 2'd0;
  end

  // Table registers
  logic [1:0]  table_lane;
  logic [31:0] table_low_hold;
  logic [31:0] table_high_hold;

  // Table access rule, lane 3 never free
  logic [3:0] table_free;
  logic       table_allowed;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_free
    assign table_free[lane] = !staged_enable[lane] && !active_enable[lane] && lane_idle[lane];
  end

  assign table_free[3] = 1'b0;
  assign table_allowed = table_free[table_lane];

  // Errors
  logic global_error;
  logic access_error;

  always_comb begin
    global_error = 1'b0;
    case (global_word)
      ID, PARAMS, STATUS: global_error = command_write;
      TABLE_SELECT, TABLE_ADDR: ;
      TABLE_DATA_LO, TABLE_DATA_HI: global_error = !table_allowed;
      default: global_error = 1'b1;
    endcase
  end

  always_comb begin
    access_error = 1'b1;
    if (global_space) begin
      access_error = global_error;
    end else if (camera_space) begin
      case (camera_select)
        2'd0: access_error = camera_error[0];
        2'd1: access_error = camera_error[1];
        2'd2: access_error = camera_error[2];
        default: access_error = 1'b1;
      endcase
    end
  end

  // Accepted global accesses
  logic global_accepted;
  logic table_read_low;
  logic table_read_high;
  logic table_write_low;
  logic table_write_high;

  assign global_accepted = access && global_space && !global_error;
  assign table_read_low = global_accepted && !command_write && global_word == TABLE_DATA_LO;
  assign table_read_high = global_accepted && !command_write && global_word == TABLE_DATA_HI;
  assign table_write_low = global_accepted && command_write && global_word == TABLE_DATA_LO;
  assign table_write_high = global_accepted && command_write && global_word == TABLE_DATA_HI;

  // Table requests to the lanes
  logic table_issue;

  assign table_issue = table_read_low || table_write_high;

  always_ff @(posedge transfer_clk or negedge rst_n) begin
    if (!rst_n) begin
      table_request <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        table_request[lane] <= table_issue && table_lane == 2'(lane);
      end
    end
  end

  // Select, address and held halves
  // A high-word write steps the address one cycle late, because the lane still reads it with the request.
  logic address_step;

  assign address_step = table_read_high || (table_write && |table_request);

  always_ff @(posedge transfer_clk or negedge rst_n) begin
    if (!rst_n) begin
      table_lane <= '0;
      table_tap <= 1'b0;
      table_address <= '0;
      table_low_hold <= '0;
      table_write <= 1'b0;
    end else begin
      if (global_accepted && command_write && global_word == TABLE_SELECT) begin
        table_lane <= command_data[1:0];
        table_tap <= command_data[4];
      end
      if (global_accepted && command_write && global_word == TABLE_ADDR) begin
        table_address <= command_data[8:0];
      end else if (address_step) begin
        table_address <= table_address + 9'd1;
      end
      if (table_write_low) begin
        table_low_hold <= command_data;
      end
      if (table_issue) begin
        table_write <= command_write;
      end
    end
  end

  assign table_write_data = {command_data, table_low_hold};

  // Table access wait
  logic [2:0] table_wait;

  always_ff @(posedge transfer_clk or negedge rst_n) begin
    if (!rst_n) begin
      table_wait <= '0;
    end else if (table_read_low) begin
      table_wait <= TABLE_READ_WAIT;
    end else if (table_write_high) begin
      table_wait <= TABLE_WRITE_WAIT;
    end else if (table_wait != 3'd0) begin
      table_wait <= table_wait - 3'd1;
    end
  end

  // Read values
  logic [31:0] global_read_data;
  logic [31:0] read_value;

  always_comb begin
    global_read_data = '0;
    case (global_word)
      ID: global_read_data = BLOCK_ID;
      PARAMS: global_read_data = PARAMS_VALUE;
      STATUS: global_read_data = {21'd0, pending, 1'b0, active_enable, 1'b0, lane_idle};
      TABLE_SELECT: global_read_data = {27'd0, table_tap, 2'd0, table_lane};
      TABLE_ADDR: global_read_data = {23'd0, table_address};
      TABLE_DATA_HI: global_read_data = table_high_hold;
      default: ;
    endcase
  end

  always_comb begin
    read_value = '0;
    if (!command_write && !access_error) begin
      if (global_space) begin
        read_value = global_read_data;
      end else begin
        case (camera_select)
          2'd0: read_value = camera_read_data[0];
          2'd1: read_value = camera_read_data[1];
          2'd2: read_value = camera_read_data[2];
          default: read_value = '0;
        endcase
      end
    end
  end

  // Table word for the low-half read
  logic        table_done;
  logic        table_read_done;
  logic [63:0] table_word;

  assign table_done = state == TABLE_WAIT && table_wait == 3'd0;
  assign table_read_done = table_done && !command_write;

  always_comb begin
    case (table_lane)
      2'd1: table_word = table_read_data[1];
      2'd2: table_word = table_read_data[2];
      default: table_word = table_read_data[0];
    endcase
  end

  always_ff @(posedge transfer_clk or negedge rst_n) begin
    if (!rst_n) begin
      table_high_hold <= '0;
    end else if (table_read_done) begin
      table_high_hold <= table_word[63:32];
    end
  end

  // Sequence and acknowledge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      cross_acknowledge <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (request) begin
            state <= ACCESS;
          end
        end
        ACCESS: begin
          if (table_issue) begin
            state <= TABLE_WAIT;
          end else begin
            state <= ACKNOWLEDGED;
            cross_acknowledge <= 1'b1;
          end
        end
        TABLE_WAIT: begin
          if (table_done) begin
            state <= ACKNOWLEDGED;
            cross_acknowledge <= 1'b1;
          end
        end
        ACKNOWLEDGED: begin
          if (!request) begin
            state <= IDLE;
            cross_acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // Response, held without reset for the APB side to read
  always_ff @(posedge transfer_clk) begin
    if (access) begin
      cross_read_data <= read_value;
      cross_error <= access_error;
    end else if (table_read_done) begin
      cross_read_data <= table_word[31:0];
      cross_error <= 1'b0;
    end
  end

endmodule
