// Camera drivers

logic [2:0] camera_abort = '0;
int camera_gap_percent [3] = '{0, 0, 0};
longint first_beat_cycle = -1;
longint last_beat_cycle = -1;
longint beats_accepted = 0;
longint line_end_cycle [3][4096];
int lines_processed [3] = '{0, 0, 0};
int camera_plan_index [3] = '{-1, -1, -1};
int camera_beat [3] = '{0, 0, 0};
longint camera_line_start [3] = '{0, 0, 0};

// Send beats of a pool line. Entered and left at a falling edge of clk. A beat is accepted at the rising edge
// after it is presented if camN_ready was high there, which the falling edge before shows.
task automatic send_beats(int camera, int line, int beats, int last_at, output logic aborted);
  logic ready_seen;
  logic [11:0] low;
  logic [11:0] high;

  aborted = 1'b0;
  camera_beat[camera] = -1;
  source_begin(camera, line);

  // a beat presented while clk is high would meet a falling edge before it is sampled
  if (clk) @(negedge clk);
  for (int j = 0; j < beats; j++) begin
    low = source_next(camera);
    high = source_next(camera);
    if (camera_gap_percent[camera] > 0) begin
      while (random_below(100) < camera_gap_percent[camera]) begin
        cam_valid[camera] = 1'b0;
        @(negedge clk);
      end
    end
    cam_valid[camera] = 1'b1;
    cam_data[camera] = {high, low};
    cam_last[camera] = (j == last_at);
    forever begin
      ready_seen = cam_ready[camera];
      @(negedge clk);
      if (camera_abort[camera]) break;
      if (ready_seen) break;
    end
    if (camera_abort[camera]) begin
      aborted = 1'b1;
      break;
    end

    // accepted in the cycle that just ended
    camera_beat[camera] = j;
    if (j == 0) camera_line_start[camera] = cycle - 1;
    if (first_beat_cycle < 0) first_beat_cycle = cycle - 1;
    last_beat_cycle = cycle - 1;
    beats_accepted++;
  end
  cam_valid[camera] = 1'b0;
  cam_last[camera] = 1'b0;
endtask

// Send line index of the plan, all its repeats, back to back
task automatic send_plan_line(int epoch, int camera, int index, output logic aborted);
  logic [63:0] word;
  word = plan_word(epoch, camera, index);
  camera_plan_index[camera] = index;
  aborted = 1'b0;
  for (int r = 0; r < plan_repeat(word) && !aborted; r++) begin
    send_beats(camera, plan_pool(word), plan_beats(word), plan_last(word), aborted);
    if (!aborted && plan_processed(word)) begin
      line_end_cycle[camera][lines_processed[camera] % 4096] = last_beat_cycle;
      lines_processed[camera]++;
    end
  end
  if (!aborted && plan_blank(word) > 0) wait_cycles(plan_blank(word));
endtask

// Plan lines first to last, back to back, applying a line's set first where it differs from the last one
int camera_set [3] = '{-1, -1, -1};

task automatic send_plan_lines(int epoch, int camera, int first, int last, output logic aborted);
  logic [63:0] word;
  aborted = 1'b0;
  for (int i = first; i <= last && !aborted; i++) begin
    word = plan_word(epoch, camera, i);
    if (plan_set(word) != camera_set[camera]) begin
      apply_set(camera, plan_set(word));
      camera_set[camera] = plan_set(word);
    end
    send_plan_line(epoch, camera, i, aborted);
  end
endtask

task automatic wait_beat(int camera, int index, int beat);
  while (!(camera_plan_index[camera] > index || (camera_plan_index[camera] == index && camera_beat[camera] >= beat)))
    @(negedge clk);
endtask
