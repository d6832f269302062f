// Top-level testbench of line ends and of table writes cut by rst_n, one run per +test name
module top_tb;

  // Clocks and resets
  real  clk_half = 4.1665;
  real  pclk_half = 10.0;
  real  pclk_delay = 0.0;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;

  // Camera ports
  logic [2:0]  cam_valid = '0;
  logic [23:0] cam_data [3] = '{default: '0};
  logic [2:0]  cam_last = '0;
  logic [2:0]  cam_ready;

  // Record stream
  logic        rec_tvalid;
  logic [63:0] rec_tdata;
  logic        rec_tlast;
  logic        rec_tready = 1'b1;

  // APB
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [8:0]  scan_out;

  kutno_edg dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .cam0_valid(cam_valid[0]),
    .cam0_data(cam_data[0]),
    .cam0_last(cam_last[0]),
    .cam0_ready(cam_ready[0]),
    .cam1_valid(cam_valid[1]),
    .cam1_data(cam_data[1]),
    .cam1_last(cam_last[1]),
    .cam1_ready(cam_ready[1]),
    .cam2_valid(cam_valid[2]),
    .cam2_data(cam_data[2]),
    .cam2_last(cam_last[2]),
    .cam2_ready(cam_ready[2]),
    .rec_tvalid(rec_tvalid),
    .rec_tdata(rec_tdata),
    .rec_tlast(rec_tlast),
    .rec_tready(rec_tready),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(9'd0),
    .scan_out(scan_out)
  );

  // Register map
  localparam logic [11:0] PARAMS = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] TABLE_SELECT = 12'h010;
  localparam logic [11:0] TABLE_ADDR = 12'h014;
  localparam logic [11:0] TABLE_DATA_LO = 12'h018;
  localparam logic [11:0] TABLE_DATA_HI = 12'h01C;
  localparam int ENABLE = 'h00;
  localparam int APPLY = 'h1C;
  localparam int LINE_NUMBER = 'h20;
  localparam int LINE_ERRORS = 'h24;
  localparam int LINES_DROPPED = 'h28;
  localparam int RECORDS_DROPPED = 'h2C;

  // Every record of one camera line is queued within this many cycles of its last beat when no other camera's
  // edges are ahead of it, so the lane is idle again by then
  localparam longint LATENCY_LIMIT = 48;

  function automatic logic [11:0] camera_register(int camera, int offset);
    return 12'(32'h100 + 32'h40 * camera + offset);
  endfunction

  // Run state
  string test_name;
  string case_name = "start-up";
  int    errors = 0;
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void fail(string text);
    errors++;
    if (errors <= 30) $display("error: %s: %s", case_name, text);
  endfunction

  // Clocks. A pclk low phase can be stretched once through pclk_delay, which moves its phase against clk.
  initial forever #(clk_half) clk = ~clk;

  initial begin
    real start_offset;
    start_offset = 0.0;
    void'($value$plusargs("pclk_offset_ns=%f", start_offset));
    #(start_offset);
    forever begin
      #(pclk_half) pclk = ~pclk;
      if (!pclk && pclk_delay > 0.0) begin
        #(pclk_delay);
        pclk_delay = 0.0;
      end
    end
  end

  // APB master. A transfer starts at a falling edge of pclk, and setup_at holds the time of its setup phase.
  real setup_at = 0.0;
  int  apb_limit = 200;

  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error);
    int waited;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    setup_at = $realtime;
    @(negedge pclk);
    apb_penable = 1'b1;
    waited = 0;
    while (!apb_pready) begin
      @(negedge pclk);
      waited++;
      if (waited > apb_limit) begin
        fail($sformatf("APB %s of 0x%03h got no apb_pready in %0d pclk cycles", write ? "write" : "read", address,
                       apb_limit));
        break;
      end
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic write_ok(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    logic error;
    apb_transfer(1'b1, address, data, unused, error);
    if (error) fail($sformatf("write of 0x%08h to 0x%03h ended with apb_pslverr", data, address));
  endtask

  task automatic read_ok(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_transfer(1'b0, address, '0, data, error);
    if (error) fail($sformatf("read of 0x%03h ended with apb_pslverr", address));
  endtask

  task automatic write_word(logic [63:0] word);
    write_ok(TABLE_DATA_LO, word[31:0]);
    write_ok(TABLE_DATA_HI, word[63:32]);
  endtask

  task automatic read_word(output logic [63:0] word);
    read_ok(TABLE_DATA_LO, word[31:0]);
    read_ok(TABLE_DATA_HI, word[63:32]);
  endtask

  // rst_n alone at its minimum, then long enough for both sides to see it end
  localparam real RESET_NS = 200.0;

  task automatic core_reset();
    rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
  endtask

  task automatic after_core_reset();
    repeat (4) @(negedge clk);
    repeat (5) @(negedge pclk);
  endtask

  // Record monitor. Fixed arrays with counts, because pushing onto one queue of an array of queues corrupts the
  // others in Verilator 5.
  localparam int MAX_BEATS = 7;
  localparam int MAX_LINES = 64;
  localparam int MAX_ITEMS = 8192;

  logic [63:0] received_beats [3][MAX_LINES][MAX_BEATS];
  longint      received_cycle [3][MAX_LINES];
  int          received_count [3];
  logic [63:0] building [MAX_BEATS];
  int          building_count = 0;
  longint      building_cycle;
  int          strands = 0;
  int          camera_of_record;

  always @(posedge clk) begin
    if (rec_tvalid && rec_tready) begin
      if (building_count == 0) building_cycle = cycle;
      if (building_count < MAX_BEATS) building[building_count] = rec_tdata;
      building_count++;
      if (rec_tlast) begin
        camera_of_record = int'(building[0][55:54]);
        if (building_count != 1 + strands || rec_tdata[63:60] != 4'h5 || building[0][63:56] != 8'hA5) begin
          fail($sformatf("a record of %0d beats with header 0x%016h left on the stream", building_count, building[0]));
        end else if (camera_of_record == 3) begin
          fail($sformatf("a record of camera 3 left on the stream: header 0x%016h", building[0]));
        end else if (received_count[camera_of_record] >= MAX_LINES) begin
          fail($sformatf("more than %0d records of camera %0d", MAX_LINES, camera_of_record));
        end else begin
          received_beats[camera_of_record][received_count[camera_of_record]] = building;
          received_cycle[camera_of_record][received_count[camera_of_record]] = building_cycle;
          received_count[camera_of_record]++;
        end
        building_count = 0;
      end
    end
  end

  // Line cases, read from the file that the model wrote. A beat item carries the idle cycles ahead of it.
  logic [63:0] expected_beats [3][MAX_LINES][MAX_BEATS];
  int          expected_count [3][MAX_LINES];
  longint      line_first [3][MAX_LINES];
  longint      line_last [3][MAX_LINES];
  int          line_count [3];
  logic [23:0] item_data [3][MAX_ITEMS];
  logic        item_last [3][MAX_ITEMS];
  int          item_gap [3][MAX_ITEMS];
  int          item_count [3];
  int          gap_ahead [3];
  int          settings [6];
  logic [63:0] table_word;
  int          file;

  task automatic drive_camera(int camera);
    int line_index;
    int beat;
    line_index = 0;
    beat = 0;
    @(negedge clk);
    for (int k = 0; k < item_count[camera]; k++) begin
      if (item_gap[camera][k] > 0) begin
        cam_valid[camera] = 1'b0;
        cam_last[camera] = 1'b0;
        repeat (item_gap[camera][k]) @(negedge clk);
      end
      cam_valid[camera] = 1'b1;
      cam_data[camera] = item_data[camera][k];
      cam_last[camera] = item_last[camera][k];
      @(negedge clk);
      if (!cam_ready[camera]) fail($sformatf("camera %0d: camN_ready low in line %0d", camera, line_index));
      if (beat == 0) line_first[camera][line_index] = cycle - 1;
      beat++;
      if (item_last[camera][k]) begin
        line_last[camera][line_index] = cycle - 1;
        line_index++;
        beat = 0;
      end
    end
    cam_valid[camera] = 1'b0;
    cam_last[camera] = 1'b0;
  endtask

  function automatic string beats_text(logic [63:0] beats [MAX_BEATS], int count);
    string text;
    text = "";
    for (int k = 0; k < count; k++) text = {text, $sformatf(" %016h", beats[k])};
    return text;
  endfunction

  // Compare one camera's records with the model's, taking a line as dropped at the input only where two
  // earlier processed lines had not yet left when it started
  task automatic check_camera(int camera, logic latency_bound, output int dropped, output int line_errors);
    int next;
    int in_flight;
    logic flag;
    logic [63:0] expected [MAX_BEATS];
    logic [63:0] record [MAX_BEATS];
    logic processed [MAX_LINES];
    logic droppable [MAX_LINES];
    longint left [MAX_LINES];

    dropped = 0;
    line_errors = 0;
    next = 0;
    flag = 1'b0;
    processed = '{default: 1'b0};
    droppable = '{default: 1'b0};
    left = '{default: -1};

    for (int r = 0; r < received_count[camera]; r++) begin
      record = received_beats[camera][r];
      while (next < line_count[camera] && 16'(next) != record[0][47:32]) begin
        dropped++;
        flag = 1'b1;
        next++;
      end
      if (next >= line_count[camera]) begin
        fail($sformatf("camera %0d: a record for line %0d, which was never sent or came out of order:%s", camera,
                       record[0][47:32], beats_text(record, 1 + strands)));
        continue;
      end
      processed[next] = 1'b1;
      left[next] = received_cycle[camera][r];
      expected = expected_beats[camera][next];
      expected[0][4] = flag;
      flag = 1'b0;
      for (int k = 0; k <= strands; k++)
        if (record[k] !== expected[k])
          fail($sformatf("camera %0d line %0d: record%s, expected%s", camera, next, beats_text(record, 1 + strands),
                         beats_text(expected, 1 + strands)));
      if (latency_bound && received_cycle[camera][r] - line_last[camera][next] > LATENCY_LIMIT)
        fail($sformatf("camera %0d line %0d: header %0d cycles after the last beat", camera, next,
                       received_cycle[camera][r] - line_last[camera][next]));
      next++;
    end

    // A line without a record must have met two earlier lines in flight at its first beat. An earlier line
    // that could not be dropped and has no record counts as still in flight.
    for (int k = 0; k < line_count[camera]; k++) begin
      in_flight = 0;
      for (int j = 0; j < k; j++)
        if (processed[j] ? left[j] > line_first[camera][k] : !droppable[j])
          in_flight++;
      droppable[k] = in_flight >= 2;
      if (!processed[k] && in_flight < 2)
        fail($sformatf("camera %0d line %0d (%0d beats): no record, and %0d earlier lines in flight at its first beat",
                       camera, k, line_last[camera][k] - line_first[camera][k] + 1, in_flight));
      if (!processed[k] && droppable[k]) dropped++;
      else if (expected_beats[camera][k][0][0]) line_errors++;
    end
  endtask

  task automatic configure_camera(int camera);
    logic [31:0] value;
    write_ok(camera_register(camera, ENABLE), 32'h1);
    for (int k = 0; k < 6; k++) write_ok(camera_register(camera, 4 + 4 * k), 32'(settings[k]));
    write_ok(camera_register(camera, APPLY), 32'h1);
    read_ok(STATUS, value);
    if (value[4 + camera] !== 1'b1 || value[8 + camera] !== 1'b0)
      fail($sformatf("camera %0d: STATUS 0x%08h after the apply, the set is not active", camera, value));
  endtask

  task automatic run_case(logic [2:0] cameras);
    logic [31:0] value;
    longint last_beat;
    longint read_start;
    longint idle_read_start;
    longint busy_read_start;
    logic [31:0] busy_value;
    logic single;
    longint idle_limit;
    int dropped;
    int line_errors;
    int lines_sent;

    core_reset();
    after_core_reset();
    received_count = '{default: 0};
    for (int c = 0; c < 3; c++)
      if (cameras[c]) configure_camera(c);

    // Streams start together
    fork
      if (cameras[0]) drive_camera(0);
      if (cameras[1]) drive_camera(1);
      if (cameras[2]) drive_camera(2);
    join

    // Every lane is idle again in a read that starts LATENCY_LIMIT cycles after the last beat
    last_beat = 0;
    for (int c = 0; c < 3; c++)
      if (cameras[c] && line_count[c] > 0 && line_last[c][line_count[c] - 1] > last_beat)
        last_beat = line_last[c][line_count[c] - 1];
    single = cameras == 3'b001 || cameras == 3'b010 || cameras == 3'b100;
    idle_limit = single ? LATENCY_LIMIT : 2 * LATENCY_LIMIT;
    idle_read_start = -1;
    busy_read_start = -1;
    forever begin
      read_start = cycle;
      read_ok(STATUS, value);
      if ((value[2:0] & cameras) == cameras) begin
        if (idle_read_start < 0) idle_read_start = read_start;
      end else if (read_start >= last_beat + idle_limit && busy_read_start < 0) begin
        busy_read_start = read_start;
        busy_value = value;
      end
      if (read_start > last_beat + idle_limit + 60) break;
    end
    if (idle_read_start >= 0)
      $display("%s: lanes idle in a STATUS read started %0d cycles after the last beat", case_name,
               idle_read_start - last_beat);
    repeat (200) @(negedge clk);

    for (int c = 0; c < 3; c++) begin
      if (!cameras[c]) continue;
      check_camera(c, single, dropped, line_errors);
      lines_sent = line_count[c];
      read_ok(camera_register(c, LINE_NUMBER), value);
      if (value != 32'(lines_sent)) fail($sformatf("camera %0d: LINE_NUMBER %0d after %0d lines", c, value, lines_sent));
      read_ok(camera_register(c, LINES_DROPPED), value);
      if (value != 32'(dropped))
        fail($sformatf("camera %0d: LINES_DROPPED %0d, but %0d of %0d lines have no record", c, value, dropped,
                       lines_sent));
      read_ok(camera_register(c, RECORDS_DROPPED), value);
      if (value != 0) fail($sformatf("camera %0d: RECORDS_DROPPED %0d with rec_tready high", c, value));
      read_ok(camera_register(c, LINE_ERRORS), value);
      if (value != 32'(line_errors))
        fail($sformatf("camera %0d: LINE_ERRORS %0d, expected %0d", c, value, line_errors));
      $display("%s: camera %0d sent %0d lines, %0d records, %0d dropped at the input", case_name, c, lines_sent,
               received_count[c], dropped);
    end
    if (busy_read_start >= 0)
      fail($sformatf("STATUS reads 0x%08h in a read started %0d cycles after the last beat, lanes %03b are not idle",
                     busy_value, busy_read_start - last_beat, cameras & ~busy_value[2:0]));
  endtask

  task automatic run_lines();
    string path;
    string text;
    string keyword;
    int camera;
    int count;
    int value;
    logic [2:0] cameras;
    logic [23:0] data;
    int last;
    logic [63:0] words [MAX_BEATS];
    logic [31:0] params;
    int cases_run;

    if (!$value$plusargs("lines=%s", path)) begin
      fail("no +lines= file");
      return;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end

    cases_run = 0;
    cameras = '0;
    while ($fgets(text, file) > 0) begin
      count = $sscanf(text, "%s", keyword);
      if (count != 1) continue;
      if (keyword == "strands") begin
        void'($sscanf(text, "strands %d", strands));
        read_ok(PARAMS, params);
        if (params[3:0] != 4'(strands)) fail($sformatf("PARAMS reads 0x%08h, the model has STRANDS %0d", params, strands));
      end else if (keyword == "settings") begin
        count = $sscanf(text, "settings %d %d %d %d %d %d", settings[0], settings[1], settings[2], settings[3],
                        settings[4], settings[5]);
        if (count != 6) fail($sformatf("cannot read '%s'", text));
      end else if (keyword == "table") begin

        // Identity words for the beats that the cases send, with the lane disabled and idle
        count = $sscanf(text, "table %d %d %h", camera, value, table_word);
        if (count != 3) fail($sformatf("cannot read '%s'", text));
        for (int tap = 0; tap < 2; tap++) begin
          write_ok(TABLE_SELECT, 32'(camera) | 32'(tap) << 4);
          write_ok(TABLE_ADDR, 32'h0);
          repeat (value) write_word(table_word);
          for (int k = 0; k < 2; k++) begin
            write_ok(TABLE_ADDR, k == 0 ? 32'h0 : 32'(value - 1));
            read_word(words[k]);
            if (words[k] !== table_word)
              fail($sformatf("table %0d.%0d word %0d reads 0x%016h after loading", camera, tap, k == 0 ? 0 : value - 1,
                             words[k]));
          end
        end
      end else if (keyword == "case") begin
        case_name = text.substr(5, text.len() - 2);
        cameras = '0;
        line_count = '{default: 0};
        item_count = '{default: 0};
        gap_ahead = '{default: 0};
      end else if (keyword == "beat") begin
        count = $sscanf(text, "beat %d %h %d", camera, data, last);
        if (count != 3 || camera < 0 || camera > 2 || item_count[camera] >= MAX_ITEMS) begin
          fail($sformatf("cannot read '%s'", text));
        end else begin
          cameras[camera] = 1'b1;
          item_data[camera][item_count[camera]] = data;
          item_last[camera][item_count[camera]] = last != 0;
          item_gap[camera][item_count[camera]] = gap_ahead[camera];
          gap_ahead[camera] = 0;
          item_count[camera]++;
        end
      end else if (keyword == "gap") begin
        count = $sscanf(text, "gap %d %d", camera, value);
        if (count != 2 || camera < 0 || camera > 2) fail($sformatf("cannot read '%s'", text));
        else gap_ahead[camera] += value;
      end else if (keyword == "record") begin
        count = $sscanf(text, "record %d %d %h", camera, value, table_word);
        if (count != 3 || camera < 0 || camera > 2 || value > strands) begin
          fail($sformatf("cannot read '%s'", text));
        end else begin
          if (value == 0) begin
            if (line_count[camera] >= MAX_LINES) fail($sformatf("more than %0d lines in '%s'", MAX_LINES, case_name));
            else line_count[camera]++;
            expected_count[camera][line_count[camera] - 1] = 0;
            line_first[camera][line_count[camera] - 1] = -1;
            line_last[camera][line_count[camera] - 1] = -1;
          end
          if (line_count[camera] == 0 || expected_count[camera][line_count[camera] - 1] != value) begin
            fail($sformatf("record beat out of order in '%s'", text));
          end else begin
            expected_beats[camera][line_count[camera] - 1][value] = table_word;
            expected_count[camera][line_count[camera] - 1]++;
          end
        end
      end else if (keyword == "end") begin
        for (int c = 0; c < 3; c++)
          for (int k = 0; k < line_count[c]; k++)
            if (expected_count[c][k] != 1 + strands)
              fail($sformatf("the file gives camera %0d line %0d a record of %0d beats", c, k, expected_count[c][k]));
        run_case(cameras);
        cases_run++;
      end else begin
        fail($sformatf("unknown line '%s'", text));
      end
    end
    $fclose(file);
    case_name = "all cases";
    if (cases_run == 0) fail("the file holds no case");
  endtask

  // Table writes cut by rst_n. Each sweep picks a lane, tap and word and a new pclk phase, writes the word and
  // its neighbours cleanly, then moves the fall of rst_n across the TABLE_DATA_HI write in fine steps.
  logic [31:0] random_state;

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  task automatic read_neighbours(int lane, int tap, logic [8:0] address, output logic [63:0] words [3]);
    write_ok(TABLE_SELECT, 32'(lane) | 32'(tap) << 4);
    write_ok(TABLE_ADDR, 32'(9'(address - 9'd1)));
    for (int k = 0; k < 3; k++) read_word(words[k]);
  endtask

  task automatic run_table_reset();
    int seed;
    int sweeps;
    real step_ns;
    real span_ns;
    real offset_ns;
    int trials;
    int lane;
    int tap;
    logic [8:0] address;
    logic [63:0] old_words [3];
    logic [63:0] seen [3];
    logic [63:0] new_word;
    logic [31:0] unused;
    logic error;
    real hi_setup;
    real hi_end;
    int completed;
    int refused;
    int refused_written;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'(seed) * 32'h9E37_79B9 + 32'h1;
    sweeps = 3;
    void'($value$plusargs("sweeps=%d", sweeps));
    step_ns = 0.7;
    void'($value$plusargs("step_ns=%f", step_ns));
    trials = 0;
    completed = 0;
    refused = 0;
    refused_written = 0;

    for (int sweep = 0; sweep < sweeps; sweep++) begin
      lane = int'(random_word() % 3);
      tap = int'(random_word() % 2);
      case (sweep % 3)
        0: address = 9'h000;
        1: address = 9'h1FF;
        default: address = 9'(random_word());
      endcase
      pclk_delay = real'(random_word() % 20000) / 1000.0;
      case_name = $sformatf("sweep %0d, table %0d.%0d word 0x%03h", sweep, lane, tap, address);

      // Clean start: the word and its neighbours, read back
      write_ok(TABLE_SELECT, 32'(lane) | 32'(tap) << 4);
      write_ok(TABLE_ADDR, 32'(9'(address - 9'd1)));
      for (int k = 0; k < 3; k++) begin
        old_words[k] = {random_word(), random_word()};
        write_word(old_words[k]);
        if (k == 1) begin
          hi_setup = setup_at;
          hi_end = $realtime;
        end
      end
      read_neighbours(lane, tap, address, seen);
      for (int k = 0; k < 3; k++)
        if (seen[k] !== old_words[k])
          fail($sformatf("word 0x%03h reads 0x%016h after a clean write of 0x%016h", 9'(address + 9'(k) - 9'd1),
                         seen[k], old_words[k]));

      // From the setup phase to 30 ns past the end of a transfer, which ends at a falling pclk edge
      span_ns = hi_end - hi_setup + 30.0;
      for (offset_ns = 0.0; offset_ns < span_ns; offset_ns += step_ns) begin
        new_word = {random_word(), random_word()};
        write_ok(TABLE_ADDR, 32'(address));
        write_ok(TABLE_DATA_LO, new_word[31:0]);
        fork
          apb_transfer(1'b1, TABLE_DATA_HI, new_word[63:32], unused, error);
          begin
            @(posedge apb_psel);
            #(offset_ns);
            core_reset();
          end
        join
        after_core_reset();
        read_neighbours(lane, tap, address, seen);
        trials++;

        if (!error) begin
          completed++;
          if (seen[1] !== new_word)
            fail($sformatf("rst_n fell %.1f ns into the TABLE_DATA_HI write, which ended without apb_pslverr, and word 0x%03h reads 0x%016h (old 0x%016h), not the written 0x%016h",
                           offset_ns, address, seen[1], old_words[1], new_word));
        end else begin

          // A write that the core made before rst_n fell, but whose acknowledge had not yet reached the APB
          // side, also ends with apb_pslverr, so either whole word is accepted here and the count is printed.
          refused++;
          if (seen[1] === new_word) refused_written++;
          else if (seen[1] !== old_words[1])
            fail($sformatf("rst_n fell %.1f ns into the TABLE_DATA_HI write, which ended with apb_pslverr, and word 0x%03h reads 0x%016h, neither the old 0x%016h nor the written 0x%016h",
                           offset_ns, address, seen[1], old_words[1], new_word));
        end
        for (int k = 0; k < 3; k += 2)
          if (seen[k] !== old_words[k])
            fail($sformatf("rst_n fell %.1f ns into the TABLE_DATA_HI write of word 0x%03h, and word 0x%03h changed from 0x%016h to 0x%016h",
                           offset_ns, address, 9'(address + 9'(k) - 9'd1), old_words[k], seen[k]));
        old_words = seen;
        if (errors > 30) break;
      end
    end
    case_name = "all sweeps";
    $display("table_reset: %0d trials in %0d sweeps, %0d writes ended normally, %0d with apb_pslverr (%0d of them written)",
             trials, sweeps, completed, refused, refused_written);
    if (completed == 0 || refused == 0) fail("the sweeps never reached both outcomes");
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "lines";
    $display("run %s", test_name);

    // Both resets at their minimum, released together
    #(1.0);
    rst_n = 1'b0;
    presetn = 1'b0;
    #(RESET_NS);
    presetn = 1'b1;
    rst_n = 1'b1;
    after_core_reset();

    case (test_name)
      "lines": run_lines();
      "table_reset": run_table_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if (errors == 0) $display("all cases passed");
    else $display("%0d errors", errors);
    $finish;
  end

endmodule
