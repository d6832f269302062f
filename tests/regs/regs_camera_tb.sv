// Unit testbench of one camera's registers: staged set, apply, active banks and counters
module regs_camera_tb;
  import edg_pkg::*;

  // Register indices, in words from the camera's base
  localparam int ENABLE = 0;
  localparam int THRESHOLD = 1;
  localparam int GATE = 2;
  localparam int C0 = 3;
  localparam int C1 = 4;
  localparam int C2 = 5;
  localparam int C3 = 6;
  localparam int APPLY = 7;
  localparam int LINE_NUMBER = 8;
  localparam int SHADOW_OVERFLOWS = 13;

  // Counters in register order from LINE_NUMBER
  localparam int COUNTERS = 6;
  localparam int SHADOW_COUNTER = SHADOW_OVERFLOWS - LINE_NUMBER;

  localparam logic [17:0] STAGED_MASK [7] = '{18'h1, 18'h7FFF, 18'h3FFFF, 18'h3FFFF, 18'h3FFFF, 18'h3FFFF,
                                             18'h3FFFF};

  string names [16] = '{"ENABLE", "THRESHOLD", "GATE", "C0", "C1", "C2", "C3", "APPLY", "LINE_NUMBER",
                        "LINE_ERRORS", "LINES_DROPPED", "RECORDS_DROPPED", "EDGE_OVERFLOWS", "SHADOW_OVERFLOWS",
                        "word 14", "word 15"};

  logic            clk = 1'b0;
  logic            rst_n = 1'b0;
  logic            access = 1'b0;
  logic            write = 1'b0;
  logic [3:0]      index = '0;
  logic [17:0]     write_data = '0;
  logic [31:0]     read_data;
  logic            error;
  settings_t [1:0] settings;
  logic            active_enable;
  logic            enable_now;
  logic            bank_now;
  logic            staged_enable;
  logic            pending;
  logic            line_start = 1'b0;
  logic [1:0]      lines_in_flight = '0;
  logic            line_error_event = 1'b0;
  logic            line_dropped_event = 1'b0;
  logic            edge_overflow_event = 1'b0;
  logic            record_dropped_event = 1'b0;
  logic            line_done = 1'b0;
  logic [3:0]      shadow_overflow_count = '0;

  always #5 clk = ~clk;

  edg_regs_camera dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .access(access),
    .write(write),
    .index(index),
    .write_data(write_data),
    .read_data(read_data),
    .error(error),
    .settings(settings),
    .active_enable(active_enable),
    .enable_now(enable_now),
    .bank_now(bank_now),
    .staged_enable(staged_enable),
    .pending(pending),
    .line_start(line_start),
    .lines_in_flight(lines_in_flight),
    .line_error_event(line_error_event),
    .line_dropped_event(line_dropped_event),
    .edge_overflow_event(edge_overflow_event),
    .record_dropped_event(record_dropped_event),
    .line_done(line_done),
    .shadow_overflow_count(shadow_overflow_count)
  );

  // Model of the registers
  // An event is counted at the end of the cycle after it, so a read sees it from the second cycle on. The
  // same holds for the line number after a line start.
  logic [17:0] staged_model [7];
  settings_t   active_model;
  logic        active_enable_model;
  logic        pending_model;
  logic [15:0] count_model [COUNTERS];
  logic [3:0]  step_model [COUNTERS];

  // Lines in flight, oldest first, each with the bank and set it took at its first beat
  typedef struct {
    logic      bank;
    settings_t set;
    int        serial;
  } line_t;

  line_t lines [$];
  logic  line_finish = 1'b0;

  int         cycle = 0;
  string      case_name = "reset";
  logic [3:0] shadow_steps [3] = '{default: '0};

  // Statistics
  int writes = 0;
  int refused = 0;
  int reads = 0;
  int processed = 0;
  int dropped = 0;
  int applies_idle = 0;
  int applies_at_start = 0;
  int applies_beside_line = 0;
  int resets = 0;

  task automatic fail(string reason);
    $display("error: case %s, cycle %0d: %s", case_name, cycle, reason);
    $fatal(1);
  endtask

  function automatic settings_t staged_set();
    settings_t set;
    set.threshold = staged_model[THRESHOLD][14:0];
    set.gate = staged_model[GATE];
    set.c0 = staged_model[C0];
    set.c1 = staged_model[C1];
    set.c2 = staged_model[C2];
    set.c3 = staged_model[C3];
    return set;
  endfunction

  function automatic string show(settings_t set);
    return $sformatf("threshold %h gate %h c0 %h c1 %h c2 %h c3 %h", set.threshold, set.gate, set.c0, set.c1,
                     set.c2, set.c3);
  endfunction

  function automatic logic expected_error(int word, logic is_write);
    if (word > SHADOW_OVERFLOWS)
      return 1'b1;
    if (is_write && word >= LINE_NUMBER)
      return 1'b1;
    return is_write && word <= C3 && pending_model;
  endfunction

  function automatic logic [31:0] expected_read(int word);
    if (word <= C3)
      return 32'(staged_model[word]);
    if (word == APPLY)
      return 32'(pending_model);
    return 32'(count_model[word - LINE_NUMBER]);
  endfunction

  function automatic logic [15:0] saturate(logic [15:0] count, logic [3:0] step);
    logic [16:0] sum;
    sum = 17'(count) + 17'(step);
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  task automatic clear_model();
    foreach (staged_model[k])
      staged_model[k] = '0;
    active_model = '0;
    active_enable_model = 1'b0;
    pending_model = 1'b0;
    foreach (count_model[k]) begin
      count_model[k] = '0;
      step_model[k] = '0;
    end
    lines.delete();
  endtask

  task automatic idle_inputs();
    access = 1'b0;
    write = 1'b0;
    index = '0;
    write_data = '0;
    line_start = 1'b0;
    line_finish = 1'b0;
    line_error_event = 1'b0;
    line_dropped_event = 1'b0;
    edge_overflow_event = 1'b0;
    record_dropped_event = 1'b0;
    line_done = 1'b0;
    shadow_overflow_count = '0;
  endtask

  // Inputs change at the falling edge, and the caller sets this cycle's before finish_cycle.
  // A reset ends at the falling edge that starts the next cycle, so that cycle is the first after it.
  task automatic start_cycle();
    @(negedge clk);
    rst_n = 1'b1;
    cycle++;
    idle_inputs();
    lines_in_flight = 2'(lines.size());
  endtask

  task automatic finish_cycle();
    logic      room;
    logic      apply;
    logic      enable;
    logic      accepted;
    logic      word_error;
    int        word;
    settings_t line_set;

    #1;
    word = int'(index);
    room = lines.size() < 2;
    apply = pending_model && (lines.size() == 0 || (line_start && room));
    enable = apply ? staged_model[ENABLE][0] : active_enable_model;
    line_set = apply ? staged_set() : active_model;
    word_error = expected_error(word, write);
    accepted = access && write && !word_error;

    // Outputs against the model
    if (pending !== pending_model)
      fail($sformatf("pending is %b, expected %b", pending, pending_model));
    if (active_enable !== active_enable_model)
      fail($sformatf("active enable is %b, expected %b", active_enable, active_enable_model));
    if (staged_enable !== staged_model[ENABLE][0])
      fail($sformatf("staged enable is %b, expected %b", staged_enable, staged_model[ENABLE][0]));
    if (access && error !== word_error)
      fail($sformatf("%s %s ended with error %b, expected %b", write ? "write of" : "read of", names[word], error,
                     word_error));
    if (access && !write && !word_error && read_data !== expected_read(word))
      fail($sformatf("%s read %h, expected %h%s", names[word], read_data, expected_read(word),
                     word == SHADOW_OVERFLOWS ? $sformatf(" (shadow steps %0d, %0d, %0d in the last three cycles)",
                                                          shadow_steps[0], shadow_steps[1], shadow_steps[2]) : ""));
    foreach (lines[k])
      if (settings[lines[k].bank] !== lines[k].set)
        fail($sformatf("line %0d in flight on bank %0d sees %s, it started with %s", lines[k].serial, lines[k].bank,
                       show(settings[lines[k].bank]), show(lines[k].set)));
    if (!pending_model && settings[bank_now] !== active_model)
      fail($sformatf("bank %0d for the next line holds %s, the applied set is %s", bank_now, show(settings[bank_now]),
                     show(active_model)));
    if (line_start && enable_now !== enable)
      fail($sformatf("enable at a line start is %b, expected %b", enable_now, enable));

    // Counters
    foreach (count_model[k])
      count_model[k] = saturate(count_model[k], step_model[k]);
    step_model[0] = 4'(line_start && enable);
    step_model[1] = 4'(line_error_event);
    step_model[2] = 4'(line_dropped_event);
    step_model[3] = 4'(record_dropped_event);
    step_model[4] = 4'(edge_overflow_event);
    step_model[SHADOW_COUNTER] = line_done ? shadow_overflow_count : 4'd0;
    shadow_steps[0] = shadow_steps[1];
    shadow_steps[1] = shadow_steps[2];
    shadow_steps[2] = step_model[SHADOW_COUNTER];

    // Lines in flight
    if (line_finish) begin
      if (lines.size() == 0)
        fail("stimulus: a line leaves with none in flight");
      void'(lines.pop_front());
    end
    if (line_start && enable && room) begin
      lines.push_back('{bank: bank_now, set: line_set, serial: processed});
      processed++;
    end
    if (line_start && enable && !room)
      dropped++;

    // Registers
    if (apply) begin
      active_model = staged_set();
      active_enable_model = staged_model[ENABLE][0];
      pending_model = 1'b0;
      if (line_start && lines.size() > 1)
        applies_beside_line++;
      else if (line_start)
        applies_at_start++;
      else
        applies_idle++;
    end else if (accepted && word == APPLY && write_data[0]) begin
      pending_model = 1'b1;
    end
    if (accepted && word <= C3)
      staged_model[word] = write_data & STAGED_MASK[word];
    if (access && write && word_error)
      refused++;
    if (access && write)
      writes++;
    if (access && !write)
      reads++;
  endtask

  // Case b writes APPLY only while every line in flight uses the current bank. A line left on the other bank by
  // a disabling apply at a line start that was not processed is case d.
  function automatic logic lines_on_bank_now();
    foreach (lines[k])
      if (lines[k].bank != bank_now)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic line_cycle(logic start, logic finish);
    start_cycle();
    line_start = start;
    line_finish = finish;
    finish_cycle();
  endtask

  task automatic reset_block();
    @(negedge clk);
    rst_n = 1'b0;
    idle_inputs();
    clear_model();
    resets++;
  endtask

  task automatic write_register(int word, logic [17:0] value);
    start_cycle();
    access = 1'b1;
    write = 1'b1;
    index = 4'(word);
    write_data = value;
    finish_cycle();
  endtask

  task automatic read_register(int word);
    start_cycle();
    access = 1'b1;
    index = 4'(word);
    finish_cycle();
  endtask

  task automatic read_all();
    for (int word = 0; word < 16; word++)
      read_register(word);
  endtask

  task automatic shuffled_order(output int order [7]);
    int other;
    int held;
    foreach (order[k])
      order[k] = k;
    for (int k = 6; k > 0; k--) begin
      other = $urandom_range(k);
      held = order[k];
      order[k] = order[other];
      order[other] = held;
    end
  endtask

  // Saturation run of every event counter
  // The shadow counter climbs with random steps to near its landing value, then in ones, then takes the final
  // steps, so that a step of 8 lands on 0xFFF8 or crosses the top, whichever the landing value gives.
  task automatic saturate_counters(logic [15:0] landing, int final_steps [$]);
    int         total;
    int         limit;
    int         extra;
    logic       saturated;
    logic [3:0] step;

    limit = cycle + 200000;
    extra = 0;
    while (extra < 20) begin
      if (cycle > limit)
        fail("the counters did not reach 0xFFFF");
      start_cycle();
      line_error_event = 1'b1;
      line_dropped_event = 1'b1;
      record_dropped_event = 1'b1;
      edge_overflow_event = 1'($urandom_range(7) != 0);
      total = int'(count_model[SHADOW_COUNTER]) + int'(step_model[SHADOW_COUNTER]);
      if (total < int'(landing) - 256) begin
        step = 4'($urandom);
      end else if (total < int'(landing)) begin
        step = 4'd1;
      end else if (final_steps.size() != 0) begin
        step = 4'(final_steps.pop_front());
      end else begin
        step = 4'($urandom);
      end
      line_done = 1'b1;
      shadow_overflow_count = step;
      access = 1'b1;
      if (cycle % 2 == 0 || total >= int'(landing) - 16)
        index = 4'(SHADOW_OVERFLOWS);
      else
        index = 4'($urandom_range(SHADOW_OVERFLOWS, LINE_NUMBER + 1));
      finish_cycle();
      saturated = final_steps.size() == 0;
      for (int counter = 1; counter < COUNTERS; counter++)
        saturated &= count_model[counter] == 16'hFFFF;
      if (saturated)
        extra++;
    end
    read_all();
  endtask

  function automatic bit selected(string cases, byte name);
    foreach (cases[position])
      if (cases[position] == name)
        return 1'b1;
    return 1'b0;
  endfunction

  string cases;
  int    seed;
  int    order [7];
  int    start_chance;
  int    finish_chance;
  int    choice;
  int    word;

  initial begin
    if (!$value$plusargs("cases=%s", cases))
      cases = "abcd";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    clear_model();
    idle_inputs();
    repeat (3)
      @(negedge clk);

    // a: staged writes in shuffled orders, each followed by a read of every word, then an apply with nothing
    // in flight. The first round writes C3 first, so that a write to another staged register that also
    // reaches C3 shows in the next read.
    if (selected(cases, "a")) begin
      case_name = "staged";
      read_all();
      for (int round = 0; round < 24; round++) begin
        if (round == 0)
          order = '{C3, ENABLE, THRESHOLD, GATE, C0, C1, C2};
        else
          shuffled_order(order);
        foreach (order[k]) begin
          write_register(order[k], 18'($urandom));
          read_all();
        end
        write_register(APPLY, 18'(1));
        write_register(order[0], 18'($urandom));
        read_all();
        if (round % 8 == 7) begin
          reset_block();
          read_all();
        end
      end
      $display("case %s: %0d writes (%0d refused), %0d reads, %0d applies, %0d resets", case_name, writes, refused,
               reads, applies_idle, resets);
    end

    // b: seeded random register traffic against lines that start and leave at changing rates, with a reset
    // in mid-traffic
    if (selected(cases, "b")) begin
      case_name = "apply";
      writes = 0;
      refused = 0;
      reads = 0;
      resets = 0;
      for (int phase = 0; phase < 40; phase++) begin
        start_chance = 3 + $urandom_range(40);
        finish_chance = 3 + $urandom_range(40);
        if (phase == 20)
          reset_block();
        repeat (500) begin
          start_cycle();
          choice = $urandom_range(99);
          word = $urandom_range(15);
          if (choice < 30) begin
            access = 1'b1;
            write = 1'b1;
            index = 4'($urandom_range(C3));
            write_data = 18'($urandom);
            if (index == 4'(ENABLE))
              write_data[0] = $urandom_range(3) != 0;
          end else if (choice < 36 && (pending_model || lines_on_bank_now())) begin
            access = 1'b1;
            write = 1'b1;
            index = 4'(APPLY);
            write_data = 18'($urandom_range(7) != 0);
          end else if (choice < 39) begin
            access = 1'b1;
            write = 1'b1;
            index = 4'($urandom_range(15, LINE_NUMBER));
            write_data = 18'($urandom);
          end else if (choice < 80) begin
            access = 1'b1;
            index = 4'(word);
          end
          line_start = $urandom_range(start_chance) == 0;
          line_finish = lines.size() != 0 && $urandom_range(finish_chance) == 0;
          line_error_event = $urandom_range(15) == 0;
          line_dropped_event = $urandom_range(15) == 0;
          edge_overflow_event = $urandom_range(15) == 0;
          record_dropped_event = $urandom_range(15) == 0;
          line_done = $urandom_range(3) == 0;
          shadow_overflow_count = 4'($urandom);
          finish_cycle();
        end
      end
      $display("case %s: %0d writes (%0d refused), %0d reads, %0d lines processed, %0d dropped, applies: %0d idle, %0d at a line start, %0d beside a line in flight, %0d resets",
               case_name, writes, refused, reads, processed, dropped, applies_idle, applies_at_start,
               applies_beside_line, resets);
      if (applies_idle == 0 || applies_at_start == 0 || applies_beside_line == 0 || dropped == 0)
        fail("stimulus: an apply case or a dropped line was never reached");
    end

    // c: every shadow step from 0 to 15 with and without line_done, then each counter to saturation twice
    if (selected(cases, "c")) begin
      case_name = "counters";
      reset_block();
      for (int step = 0; step < 16; step++) begin
        start_cycle();
        line_done = 1'b1;
        shadow_overflow_count = 4'(step);
        access = 1'b1;
        index = 4'(SHADOW_OVERFLOWS);
        finish_cycle();
        start_cycle();
        shadow_overflow_count = 4'(15 - step);
        access = 1'b1;
        index = 4'(SHADOW_OVERFLOWS);
        finish_cycle();
        repeat (2)
          read_register(SHADOW_OVERFLOWS);
      end
      if (count_model[SHADOW_COUNTER] != 16'd120)
        fail($sformatf("stimulus: the steps added up to %0d", count_model[SHADOW_COUNTER]));
      reset_block();
      saturate_counters(16'hFFF0, '{8, 7, 15, 15});
      reset_block();
      saturate_counters(16'hFFF9, '{8, 15});
      $display("case %s: shadow steps 0 to 15 counted, every event counter held at 0xFFFF twice, by cycle %0d",
               case_name, cycle);
    end

    // d: a line in flight on the old bank while the next apply is pending
    // Line 0 starts on set A. Set B disables the lane and is applied at line 1's first beat, which is not
    // processed, while line 0 is still in flight. APPLY is then written again, and line 0 must keep set A.
    if (selected(cases, "d")) begin
      case_name = "old bank";
      reset_block();
      write_register(ENABLE, 18'(1));
      write_register(THRESHOLD, 18'h0123);
      write_register(C3, 18'h1_2345);
      write_register(APPLY, 18'(1));
      repeat (2)
        line_cycle(1'b0, 1'b0);
      line_cycle(1'b1, 1'b0);
      write_register(ENABLE, 18'(0));
      write_register(THRESHOLD, 18'h3210);
      write_register(C3, 18'h2_5432);
      write_register(APPLY, 18'(1));
      line_cycle(1'b1, 1'b0);
      write_register(APPLY, 18'(1));
      repeat (8)
        read_register(APPLY);
      line_cycle(1'b0, 1'b1);
      repeat (4)
        read_register(APPLY);
      $display("case %s: line 0 kept its set while the next apply was pending", case_name);
    end

    $display("all cases passed, seed %0d", seed);
    $finish;
  end

endmodule
