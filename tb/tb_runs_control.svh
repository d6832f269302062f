// Runs on registers and settings

task automatic wait_lane_idle(int lane, int limit_cycles);
  logic [31:0] status;
  longint start;
  start = cycle;
  forever begin
    read_ok(STATUS_ADDRESS, status);
    if (status[lane]) break;
    if (cycle - start > longint'(limit_cycles)) begin
      fail($sformatf("lane %0d not idle after %0d cycles (STATUS 0x%08h)", lane, limit_cycles, status));
      break;
    end
  end
endtask

task automatic check_status_bit(int bit_index, logic expected, string what);
  logic [31:0] status;
  read_ok(STATUS_ADDRESS, status);
  if (status[bit_index] !== expected) fail($sformatf("STATUS bit %0d (%s) is %0b, expected %0b", bit_index, what, status[bit_index], expected));
endtask

// Registers, their errors and the table port
localparam int GLOBAL_RW_COUNT = 2;
localparam logic [11:0] GLOBAL_RW [GLOBAL_RW_COUNT] = '{SELECT_ADDRESS, WORD_ADDRESS};
localparam logic [31:0] GLOBAL_RW_MASK [GLOBAL_RW_COUNT] = '{32'h13, 32'h1FF};

function automatic logic [31:0] params_value();
  return 32'(STRANDS) | 32'(4 * STRANDS) << 8 | 32'(4 * (1 + STRANDS)) << 16;
endfunction

task automatic registers_reset_values();
  read_expect(ID_ADDRESS, 32'h4B45_4447, "ID");
  read_expect(PARAMS_ADDRESS, params_value(), "PARAMS");
  read_expect(STATUS_ADDRESS, 32'h7, "STATUS");
  read_expect(SELECT_ADDRESS, 32'h0, "TABLE_SELECT");
  read_expect(WORD_ADDRESS, 32'h0, "TABLE_ADDR");
  for (int c = 0; c < 3; c++)
    for (int offset = 0; offset <= 'h34; offset += 4)
      read_expect(camera_address(c, offset), 32'h0, $sformatf("camera %0d register 0x%02h", c, offset));
endtask

task automatic registers_read_write();
  logic [31:0] patterns [3] = '{32'hFFFF_FFFF, 32'hA5A5_5A5A, 32'h0000_0000};
  for (int k = 0; k < GLOBAL_RW_COUNT; k++)
    foreach (patterns[p]) begin
      write_ok(GLOBAL_RW[k], patterns[p]);
      read_expect(GLOBAL_RW[k], patterns[p] & GLOBAL_RW_MASK[k], "table register");
    end
  for (int c = 0; c < 3; c++)
    for (int k = 0; k < 7; k++)
      foreach (patterns[p]) begin
        write_ok(camera_address(c, 4 * k), patterns[p] ^ 32'(c * 7 + k));
        read_expect(camera_address(c, 4 * k), (patterns[p] ^ 32'(c * 7 + k)) & STAGED_MASK[k], $sformatf("camera %0d staged register %0d", c, k));
      end

  // bits 1:0 of the address are ignored
  write_ok(camera_address(1, GATE_OFFSET) | 12'h3, 32'h0001_2345);
  read_expect(camera_address(1, GATE_OFFSET) | 12'h2, 32'h0001_2345, "GATE through address bits 1:0");
  write_ok(WORD_ADDRESS | 12'h1, 32'h0000_0155);
  read_expect(WORD_ADDRESS, 32'h155, "TABLE_ADDR through address bit 0");
endtask

// Every RW register gets its own value, so an alias or a stray write shows.
task automatic registers_distinct_values();
  write_ok(SELECT_ADDRESS, 32'h11);
  write_ok(WORD_ADDRESS, 32'h0AB);
  for (int c = 0; c < 3; c++)
    for (int k = 0; k < 7; k++)
      write_ok(camera_address(c, 4 * k), (32'h2_5A3C + 32'(97 * (7 * c + k))) & STAGED_MASK[k]);
endtask

task automatic registers_check_distinct_values(string after);
  read_expect(SELECT_ADDRESS, 32'h11, {"TABLE_SELECT after ", after});
  read_expect(WORD_ADDRESS, 32'h0AB, {"TABLE_ADDR after ", after});
  for (int c = 0; c < 3; c++) begin
    for (int k = 0; k < 7; k++)
      read_expect(camera_address(c, 4 * k), (32'h2_5A3C + 32'(97 * (7 * c + k))) & STAGED_MASK[k],
                  $sformatf("camera %0d staged register %0d after %s", c, k, after));
    read_expect(camera_address(c, APPLY_OFFSET), 32'h0, $sformatf("camera %0d APPLY after %s", c, after));
  end
  read_expect(STATUS_ADDRESS, 32'h7, {"STATUS after ", after});
endtask

task automatic registers_errors();
  logic [11:0] unmapped [18] = '{12'h00C, 12'h020, 12'h03C, 12'h0FC, 12'h138, 12'h13C, 12'h178, 12'h17C, 12'h1B8,
                                 12'h1BC, 12'h1C0, 12'h1FC, 12'h200, 12'h3FC, 12'h400, 12'h7FC, 12'h800, 12'hFFC};
  logic [11:0] mapped [49];
  int count;

  registers_distinct_values();

  // read-only registers
  write_refused(ID_ADDRESS, 32'h0, "ID is read-only");
  write_refused(PARAMS_ADDRESS, 32'hFFFF_FFFF, "PARAMS is read-only");
  write_refused(STATUS_ADDRESS, 32'h0, "STATUS is read-only");
  for (int c = 0; c < 3; c++)
    for (int offset = LINE_NUMBER_OFFSET; offset <= SHADOW_OVERFLOWS_OFFSET; offset += 4)
      write_refused(camera_address(c, offset), 32'hFFFF_FFFF, $sformatf("camera %0d register 0x%02h is read-only", c, offset));
  read_expect(ID_ADDRESS, 32'h4B45_4447, "ID after a refused write");
  read_expect(PARAMS_ADDRESS, params_value(), "PARAMS after a refused write");
  for (int c = 0; c < 3; c++)
    for (int offset = LINE_NUMBER_OFFSET; offset <= SHADOW_OVERFLOWS_OFFSET; offset += 4)
      read_expect(camera_address(c, offset), 32'h0, $sformatf("camera %0d register 0x%02h after a refused write", c, offset));

  // unmapped addresses
  foreach (unmapped[k]) begin
    read_refused(unmapped[k], "unmapped");
    write_refused(unmapped[k], 32'hFFFF_FFFF, "unmapped");
  end

  // aliases of every mapped register above the map
  count = 0;
  mapped[count++] = ID_ADDRESS;
  mapped[count++] = PARAMS_ADDRESS;
  mapped[count++] = STATUS_ADDRESS;
  mapped[count++] = SELECT_ADDRESS;
  mapped[count++] = WORD_ADDRESS;
  mapped[count++] = DATA_LO_ADDRESS;
  mapped[count++] = DATA_HI_ADDRESS;
  for (int c = 0; c < 3; c++)
    for (int offset = 0; offset <= SHADOW_OVERFLOWS_OFFSET; offset += 4)
      mapped[count++] = camera_address(c, offset);
  for (int k = 0; k < count; k++)
    for (int high = 9; high <= 11; high++) begin
      read_refused(mapped[k] | 12'(1 << high), "unmapped alias");
      write_refused(mapped[k] | 12'(1 << high), 32'h1, "unmapped alias");
    end
  registers_check_distinct_values("refused writes");
  for (int c = 0; c < 3; c++)
    for (int k = 0; k < 7; k++) write_ok(camera_address(c, 4 * k), 32'h0);
endtask

task automatic registers_apply_zero();
  write_ok(camera_address(1, ENABLE_OFFSET), 32'h1);
  write_ok(camera_address(1, APPLY_OFFSET), 32'h0);
  read_expect(camera_address(1, APPLY_OFFSET), 32'h0, "camera 1 APPLY after writing 0");
  check_status_bit(5, 1'b0, "camera 1 active enable after an APPLY of 0");
  write_ok(camera_address(1, ENABLE_OFFSET), 32'h0);
endtask

task automatic registers_table_port();
  logic [31:0] value;
  int random_table;
  random_table = parameter_of(7);

  // lane 3 does not exist
  for (int tap = 0; tap < 2; tap++) begin
    write_ok(SELECT_ADDRESS, 32'h3 | 32'(tap) << 4);
    write_ok(WORD_ADDRESS, 32'h5);
    read_refused(DATA_LO_ADDRESS, "lane 3");
    read_refused(DATA_HI_ADDRESS, "lane 3");
    write_refused(DATA_LO_ADDRESS, 32'h1, "lane 3");
    write_refused(DATA_HI_ADDRESS, 32'h1, "lane 3");
    read_expect(WORD_ADDRESS, 32'h5, "TABLE_ADDR after refused lane 3 accesses");
  end

  // a whole table through the auto-increment, which wraps to 0
  write_table_words(1, random_table, 0, 0, 512);
  read_expect(WORD_ADDRESS, 32'h0, "TABLE_ADDR after 512 word writes");
  check_table_words(1, 0, 0, 512, random_table);
  read_expect(WORD_ADDRESS, 32'h0, "TABLE_ADDR after 512 word reads");

  // step by step across the wrap on the other tap
  select_table(1, 1, 510);
  for (int a = 510; a < 514; a++) begin
    write_ok(DATA_LO_ADDRESS, table_memory[1024 * random_table + 512 + a % 512][31:0]);
    read_expect(WORD_ADDRESS, 32'(a % 512), "TABLE_ADDR after a low word write");
    write_ok(DATA_HI_ADDRESS, table_memory[1024 * random_table + 512 + a % 512][63:32]);
    read_expect(WORD_ADDRESS, 32'((a + 1) % 512), "TABLE_ADDR after a high word write");
  end
  write_ok(WORD_ADDRESS, 32'd510);
  for (int a = 510; a < 514; a++) begin
    read_expect(DATA_LO_ADDRESS, table_memory[1024 * random_table + 512 + a % 512][31:0], "low word");
    read_expect(WORD_ADDRESS, 32'(a % 512), "TABLE_ADDR after a low word read");
    read_expect(DATA_HI_ADDRESS, table_memory[1024 * random_table + 512 + a % 512][63:32], "high word");
    read_expect(WORD_ADDRESS, 32'((a + 1) % 512), "TABLE_ADDR after a high word read");
  end
  check_table_words(1, 0, 508, 6, random_table);

  // the held low word survives other writes and refused accesses until the high word is written
  select_table(1, 1, 21);
  write_ok(DATA_LO_ADDRESS, table_memory[1024 * random_table + 512 + 21][31:0]);
  write_ok(camera_address(0, C0_OFFSET + 8), 32'h2_5A5A);
  write_ok(WORD_ADDRESS, 32'd21);
  write_ok(SELECT_ADDRESS, 32'h13);
  write_refused(DATA_LO_ADDRESS, 32'hFFFF_FFFF, "lane 3");
  write_ok(SELECT_ADDRESS, 32'h11);
  write_ok(DATA_HI_ADDRESS, table_memory[1024 * random_table + 512 + 21][63:32]);
  check_table_words(1, 1, 21, 1, random_table);
  write_ok(camera_address(0, C0_OFFSET + 8), 32'h0);

  // the staged and the active enable each lock the table, and a write right after an enable is refused
  write_table_words(2, random_table, 0, 7, 1);
  write_ok(camera_address(2, ENABLE_OFFSET), 32'h1);
  select_table(2, 0, 7);
  read_refused(DATA_LO_ADDRESS, "staged enable 1");
  write_refused(DATA_HI_ADDRESS, 32'h0, "staged enable 1");
  request_apply(2);
  write_refused(DATA_HI_ADDRESS, 32'h0, "right after the enable applied");
  check_status_bit(6, 1'b1, "camera 2 active enable");
  write_ok(camera_address(2, ENABLE_OFFSET), 32'h0);
  write_refused(DATA_LO_ADDRESS, 32'h0, "active enable 1");
  read_refused(DATA_HI_ADDRESS, "active enable 1");
  read_expect(WORD_ADDRESS, 32'h7, "TABLE_ADDR after refused accesses");
  request_apply(2);
  wait_apply_done(2, 100);
  check_status_bit(6, 1'b0, "camera 2 active enable");
  check_table_words(2, 0, 7, 1, random_table);
endtask

task automatic registers_lines();
  logic [31:0] value;
  logic aborted;
  int first_set;
  int second_set;
  int table_number;

  first_set = parameter_of(3);
  second_set = parameter_of(4);
  table_number = parameter_of(6);
  for (int tap = 0; tap < 2; tap++) write_table_words(0, table_number, tap, 0, parameter_of(8));
  apply_set_now(0, first_set);

  // a staged write while the apply is pending is refused and changes nothing
  camera_gap_percent[0] = 97;
  fork
    send_plan_line(0, 0, 0, aborted);
    begin
      wait_beat(0, 0, 1);
      write_ok(camera_address(0, THRESHOLD_OFFSET), set_value(second_set, 1));
      request_apply(0);
      read_expect(camera_address(0, APPLY_OFFSET), 32'h1, "camera 0 APPLY with a line in flight");
      check_status_bit(8, 1'b1, "camera 0 apply pending");
      check_status_bit(0, 1'b0, "lane 0 idle");
      write_refused(camera_address(0, C0_OFFSET), 32'h155, "staged write while the apply is pending");
      read_expect(camera_address(0, C0_OFFSET), set_value(first_set, 3), "camera 0 C0 after a refused write");
    end
  join
  camera_gap_percent[0] = 0;
  wait_apply_done(0, 400);
  send_plan_line(0, 0, 1, aborted);

  // a disable with a line in flight keeps the table locked until the line is done
  select_table(0, 0, 0);
  camera_gap_percent[0] = 90;
  fork
    begin
      send_plan_line(0, 0, 2, aborted);
      camera_gap_percent[0] = 0;
      send_plan_line(0, 0, 3, aborted);
    end
    begin
      wait_beat(0, 2, 1);
      write_ok(camera_address(0, ENABLE_OFFSET), 32'h0);
      request_apply(0);
      wait_beat(0, 3, 0);
      read_refused(DATA_LO_ADDRESS, "lane 0 disabled with a line in flight");
    end
  join
  check_status_bit(4, 1'b0, "camera 0 active enable after the disable");
  wait_lane_idle(0, 400);
  read_expect(DATA_LO_ADDRESS, table_memory[1024 * table_number][31:0], "lane 0 table word 0 low");
  read_expect(DATA_HI_ADDRESS, table_memory[1024 * table_number][63:32], "lane 0 table word 0 high");
endtask

task automatic run_registers();
  load_case("registers");
  start_up();
  registers_reset_values();
  registers_read_write();
  registers_errors();
  registers_apply_zero();
  registers_table_port();
  registers_lines();
  finish_records(1'b1);
endtask

// Applies near line ends, in the calibration, at a line start and to a lane that is off
task automatic settings_camera0_lines();
  logic aborted;
  for (int i = 0; i < 6; i++) send_plan_line(0, 0, i, aborted);
endtask

task automatic settings_camera1_lines();
  logic aborted;
  for (int i = 0; i < 4; i++) send_plan_line(0, 1, i, aborted);
  wait_cycles(12);
  for (int i = 4; i < 6; i++) send_plan_line(0, 1, i, aborted);
endtask

task automatic settings_camera0_applies();
  wait_beat(0, 1, 100);
  stage_set(0, parameter_of(9));
  wait_beat(0, 1, 2040);
  request_apply(0);
  wait_beat(0, 3, 100);
  wait_apply_done(0, 2200);
  stage_set(0, parameter_of(10));
  wait_beat(0, 3, 2044);
  request_apply(0);
endtask

task automatic settings_camera1_applies();
  logic [31:0] value;
  wait_beat(1, 1, 100);
  stage_set(1, parameter_of(11));
  wait_beat(1, 2, 0);
  request_apply(1);
  read_expect(camera_address(1, APPLY_OFFSET), 32'h1, "camera 1 APPLY while its line is in flight");
  check_status_bit(9, 1'b1, "camera 1 apply pending");
  write_refused(camera_address(1, C0_OFFSET + 4), 32'h3_0000, "camera 1 C1 while the apply is pending");
  read_expect(camera_address(1, C0_OFFSET + 4), set_value(parameter_of(11), 4), "camera 1 C1 after a refused write");
  wait_beat(1, 3, 100);
  wait_apply_done(1, 2200);
  stage_set(1, parameter_of(12));
  wait_beat(1, 3, 2047);
  request_apply(1);
endtask

task automatic settings_trials();
  logic aborted;
  logic [31:0] status;
  int trials;
  int words;
  int table_alternate;
  longint issue;

  trials = parameter_of(4);
  table_alternate = parameter_of(3);
  camera_set[2] = plan_set(plan_word(0, 2, 0));
  apply_set_now(2, camera_set[2]);
  for (int t = 0; t < trials; t++) begin
    write_ok(camera_address(2, ENABLE_OFFSET), 32'h0);
    fork
      send_plan_line(0, 2, t, aborted);
      begin
        // the apply is issued from 7 to 30 cycles after the first beat, around the last beat at 15
        wait_beat(2, t, 0);
        issue = camera_line_start[2] + 7 + t;
        while (cycle < issue) @(negedge clk);
        request_apply(2);
      end
    join
    wait_apply_done(2, 400);
    wait_lane_idle(2, 400);
    check_status_bit(6, 1'b0, "camera 2 active enable after the disable");
    words = parameter_of(32 + t);
    for (int tap = 0; tap < 2; tap++) begin
      write_table_words(2, table_alternate, tap, words & 16'hFFFF, 1);
      write_table_words(2, table_alternate, tap, words >> 16, 1);
      check_table_words(2, tap, words & 16'hFFFF, 1, table_alternate);
      check_table_words(2, tap, words >> 16, 1, table_alternate);
    end
    write_ok(camera_address(2, ENABLE_OFFSET), 32'h1);
    request_apply(2);
    wait_apply_done(2, 100);
  end
  send_plan_line(0, 2, trials, aborted);
endtask

int sweep_outcomes [2] = '{0, 0};

task automatic settings_sweep_pair(int index, int offset, int new_set);
  logic aborted;
  logic [31:0] pending;
  int number;
  longint start;
  number = plan_line_number(0, 2, index);
  start = cycle;
  fork
    begin
      wait_cycles(30);
      send_plan_line(0, 2, index, aborted);
      send_plan_line(0, 2, index + 1, aborted);
    end
    begin
      while (cycle < start + 30 + longint'(offset)) @(negedge clk);
      request_apply(2);
      wait_beat(2, index, 4);
      read_ok(camera_address(2, APPLY_OFFSET), pending);
      choice[2][number] = pending[0] ? 1 : 0;
      choice[2][number + 1] = 0;
      sweep_outcomes[pending[0]]++;
    end
  join
endtask

task automatic settings_sweep();
  int first;
  int pairs;
  int new_set;
  first = parameter_of(5);
  pairs = parameter_of(6);
  for (int p = 0; p < pairs; p++) begin
    new_set = p % 2 == 0 ? parameter_of(8) : parameter_of(7);
    wait_apply_done(2, 400);
    write_ok(camera_address(2, THRESHOLD_OFFSET), set_value(new_set, 1));
    settings_sweep_pair(first + 2 * p, p - 20, new_set);
  end
  wait_apply_done(2, 400);
  $display("apply at a line start: %0d lines took the new set, %0d the next line", sweep_outcomes[0], sweep_outcomes[1]);
  if (sweep_outcomes[0] == 0 || sweep_outcomes[1] == 0) fail("the sweep did not reach both sides of a line start");
endtask

task automatic settings_lane_off();
  logic aborted;
  int index;
  index = parameter_of(5) + 2 * parameter_of(6);
  wait_lane_idle(2, 400);
  stage_set(2, parameter_of(13));
  request_apply(2);
  read_expect(camera_address(2, APPLY_OFFSET), 32'h0, "camera 2 APPLY on an idle lane");
  check_status_bit(6, 1'b0, "camera 2 active enable");
  fork
    for (int i = index; i < index + 3; i++) send_plan_line(0, 2, i, aborted);
    begin
      wait_beat(2, index, 1000);
      write_ok(camera_address(2, ENABLE_OFFSET), 32'h1);
      request_apply(2);
      read_expect(camera_address(2, APPLY_OFFSET), 32'h0, "camera 2 APPLY while off, in mid-line");
      check_status_bit(6, 1'b1, "camera 2 active enable");
    end
  join
endtask

task automatic run_settings();
  load_case("settings");
  start_up();
  load_case_tables();
  for (int c = 0; c < 2; c++) apply_set_now(c, plan_set(plan_word(0, c, 0)));
  fork
    settings_camera0_lines();
    settings_camera1_lines();
    settings_camera0_applies();
    settings_camera1_applies();
  join
  settings_trials();
  settings_sweep();
  settings_lane_off();
  finish_records(1'b1);
  $display("alternatives left: camera 0 %b, camera 1 %b", alive[0], alive[1]);
endtask
