// Camera interface of one lane, on the free clock.
// Every camera input goes into an input register first, and all that follows works on the registered beat:
// it counts beats, checks each line's length and decides at the first beat whether the line is processed,
// dropped or ignored. It keeps the in-flight count and a two-entry queue of line facts that the tracking
// unit reads for the oldest line in flight.
module edg_camif
  import edg_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        cam_valid,
  input  logic [23:0] cam_data,
  input  logic        cam_last,
  output logic        cam_ready,

  input  logic        enable_now,
  input  logic        bank_now,
  output logic        line_start,
  output logic [1:0]  lines_in_flight,

  output logic        beat_valid,
  output logic        beat_first,
  output logic        beat_end,
  output logic        beat_bank,
  output logic [10:0] beat_index,
  output logic [23:0] beat_data,

  input  logic        count_write,
  input  logic [11:0] count_value,
  input  logic        count_overflow,

  output line_info_t  line_info,
  input  logic        line_done,
  output logic        line_error_event,
  output logic        line_dropped_event,
  output logic        edge_overflow_event
);

  // Input register
  // Every camera input is registered before it reaches any logic, because the ports arrive 3.3 ns into
  // the cycle and line_start crosses the block to the register file. The line decisions below therefore
  // come one cycle after the port accepted the beat.
  logic        input_valid;
  logic        input_last;
  logic [23:0] input_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cam_ready <= 1'b0;
      input_valid <= 1'b0;
      input_last <= 1'b0;
      input_data <= '0;
    end else begin
      cam_ready <= 1'b1;
      input_valid <= cam_valid & cam_ready;
      input_last <= cam_last;
      input_data <= cam_data;
    end
  end

  // Line framing
  logic        discarding;
  logic        in_line;
  logic [10:0] beat_count;
  logic        full_line;
  logic        line_end;
  logic        line_error;

  assign in_line = input_valid & ~discarding;
  assign full_line = beat_count == 11'(LINE_BEATS - 1);
  assign line_start = in_line & (beat_count == '0);
  assign line_end = in_line & (input_last | full_line);
  assign line_error = ~(input_last & full_line);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_count <= '0;
      discarding <= 1'b0;
    end else if (input_valid) begin
      if (discarding) begin
        discarding <= ~input_last;
      end else if (line_end) begin
        beat_count <= '0;
        discarding <= ~input_last;
      end else begin
        beat_count <= beat_count + 11'd1;
      end
    end
  end

  // Decision at the line start
  logic room;
  logic start_processed;
  logic start_dropped;
  logic processing;
  logic line_bank;

  assign room = lines_in_flight != 2'd2;
  assign start_processed = line_start & enable_now & room;
  assign start_dropped = line_start & enable_now & ~room;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      processing <= 1'b0;
      line_bank <= 1'b0;
    end else begin
      if (line_end) begin
        processing <= 1'b0;
      end else if (start_processed) begin
        processing <= 1'b1;
      end
      if (line_start) begin
        line_bank <= bank_now;
      end
    end
  end

  // Beats to the datapath
  assign beat_valid = line_start ? enable_now & room : in_line & processing;
  assign beat_first = line_start;
  assign beat_end = line_end;
  assign beat_bank = line_start ? bank_now : line_bank;
  assign beat_index = beat_count;
  assign beat_data = input_data;

  // Lines in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lines_in_flight <= '0;
    end else begin
      lines_in_flight <= lines_in_flight + {1'b0, start_processed} - {1'b0, line_done};
      assert (!(line_done && lines_in_flight == 2'd0));
      assert (lines_in_flight != 2'd3);
    end
  end

  // Line events
  // The line numbers and facts are placed next to the tracking unit at the east end of the block, so the
  // events that update them are registered here first. Every event arrives one cycle late, in its order.
  logic number_event;
  logic start_event;
  logic end_event;
  logic end_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      number_event <= 1'b0;
      start_event <= 1'b0;
      end_event <= 1'b0;
      end_error <= 1'b0;
      line_dropped_event <= 1'b0;
    end else begin
      number_event <= line_start & enable_now;
      start_event <= start_processed;
      end_event <= line_end & beat_valid;
      end_error <= line_error;
      line_dropped_event <= start_dropped;
    end
  end

  // Line numbers and drops
  logic [15:0] next_line_number;
  logic        dropped_since;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_since <= 1'b0;
    end else begin
      if (line_dropped_event) begin
        dropped_since <= 1'b1;
      end else if (start_event) begin
        dropped_since <= 1'b0;
      end
    end
  end

  // Number clock gate
  // The power report shows the line numbers holding through the workload on a running clock. They change only
  // with number_event, which every start_event comes with, so they are clocked only then.
  logic number_clk;

  clock_gate u_number_gate (
    .clk(clk),
    .reset_n(rst_n),
    .enable(number_event),
    .test_enable(scan_en),
    .gated_clk(number_clk)
  );

  always_ff @(posedge number_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_line_number <= '0;
    end else begin
      next_line_number <= next_line_number + 16'd1;
    end
  end

  // Line facts, one entry for each line in flight
  // Each field is written by one event only, so a one-beat line can set its number and its error together.
  logic [15:0] entry_number [2];
  logic        entry_dropped [2];
  logic        entry_error [2];
  logic [11:0] entry_count [2];
  logic        entry_overflow [2];
  logic        start_pointer;
  logic        end_pointer;
  logic        count_pointer;
  logic        read_pointer;

  always_ff @(posedge number_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 2; i++) begin
        entry_number[i] <= '0;
        entry_dropped[i] <= 1'b0;
      end
    end else if (start_event) begin
      entry_number[start_pointer] <= next_line_number;
      entry_dropped[start_pointer] <= dropped_since;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 2; i++) begin
        entry_error[i] <= 1'b0;
        entry_count[i] <= '0;
        entry_overflow[i] <= 1'b0;
      end
      start_pointer <= 1'b0;
      end_pointer <= 1'b0;
      count_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      if (start_event) begin
        start_pointer <= ~start_pointer;
      end
      if (end_event) begin
        entry_error[end_pointer] <= end_error;
        end_pointer <= ~end_pointer;
      end
      if (count_write) begin
        entry_count[count_pointer] <= count_value;
        entry_overflow[count_pointer] <= count_overflow;
        count_pointer <= ~count_pointer;
      end
      if (line_done) begin
        read_pointer <= ~read_pointer;
      end
    end
  end

  assign line_info.line_number = entry_number[read_pointer];
  assign line_info.edge_count = entry_count[read_pointer];
  assign line_info.line_error = entry_error[read_pointer];
  assign line_info.edge_overflow = entry_overflow[read_pointer];
  assign line_info.lines_dropped = entry_dropped[read_pointer];

  // Event pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_error_event <= 1'b0;
      edge_overflow_event <= 1'b0;
    end else begin
      line_error_event <= end_event & end_error;
      edge_overflow_event <= count_write & count_overflow;
    end
  end

endmodule
