// Registers of one camera: the staged set, two active banks, apply and counters.
// Software writes the staged set and then APPLY, which raises pending. The set is copied into the
// bank that no line in flight uses, at a moment with no line in flight or at a line start, and that
// bank becomes current. Lines carry their bank, so every line sees one set from start to record.
module edg_regs_camera
  import edg_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             access,
  input  logic             write,
  input  logic [3:0]       index,
  input  logic [17:0]      write_data,
  output logic [31:0]      read_data,
  output logic             error,

  output settings_t [1:0]  settings,
  output logic             active_enable,
  output logic             enable_now,
  output logic             bank_now,
  output logic             staged_enable,
  output logic             pending,
  input  logic             line_start,
  input  logic [1:0]       lines_in_flight,

  input  logic             line_error_event,
  input  logic             line_dropped_event,
  input  logic             edge_overflow_event,
  input  logic             record_dropped_event,
  input  logic             line_done,
  input  logic [3:0]       shadow_overflow_count
);

  // Register indices, in words from the camera's base
  localparam logic [3:0] ENABLE = 4'd0;
  localparam logic [3:0] THRESHOLD = 4'd1;
  localparam logic [3:0] GATE = 4'd2;
  localparam logic [3:0] C0 = 4'd3;
  localparam logic [3:0] C1 = 4'd4;
  localparam logic [3:0] C2 = 4'd5;
  localparam logic [3:0] C3 = 4'd6;
  localparam logic [3:0] APPLY = 4'd7;
  localparam logic [3:0] LINE_NUMBER = 4'd8;
  localparam logic [3:0] LINE_ERRORS = 4'd9;
  localparam logic [3:0] LINES_DROPPED = 4'd10;
  localparam logic [3:0] RECORDS_DROPPED = 4'd11;
  localparam logic [3:0] EDGE_OVERFLOWS = 4'd12;
  localparam logic [3:0] SHADOW_OVERFLOWS = 4'd13;

  // Access checks
  logic staged_register;
  logic read_only_register;
  logic mapped;
  logic accepted;

  assign staged_register = index <= C3;
  assign read_only_register = index >= LINE_NUMBER;
  assign mapped = index <= SHADOW_OVERFLOWS;
  assign error = !mapped || (write && read_only_register) || (write && staged_register && pending);
  assign accepted = access && write && !error;

  // Staged set
  // The power report shows the staged set holding through the workload on a running clock, so it is clocked
  // only by an accepted write to it.
  settings_t staged;
  logic      staged_clk;

  clock_gate u_staged_gate (
    .clk(clk),
    .reset_n(rst_n),
    .enable(accepted && staged_register),
    .test_enable(scan_en),
    .gated_clk(staged_clk)
  );

  always_ff @(posedge staged_clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_enable <= 1'b0;
      staged <= '0;
    end else if (accepted) begin
      case (index)
        ENABLE: staged_enable <= write_data[0];
        THRESHOLD: staged.threshold <= write_data[14:0];
        GATE: staged.gate <= write_data[17:0];
        C0: staged.c0 <= write_data[17:0];
        C1: staged.c1 <= write_data[17:0];
        C2: staged.c2 <= write_data[17:0];
        C3: staged.c3 <= write_data[17:0];
        default: ;
      endcase
    end
  end

  // Apply
  // The set goes into the bank that no line in flight uses. That is the bank that is not current, except
  // after a disabling apply at a line start, when the one line left in flight is still on the old bank and
  // the current one is free.
  logic current;
  logic room;
  logic apply;
  logic apply_request;
  logic newest_bank;
  logic target;

  assign room = lines_in_flight < 2'd2;
  assign apply = pending && (lines_in_flight == 2'd0 || (line_start && room));
  assign apply_request = accepted && index == APPLY && write_data[0];
  assign target = (lines_in_flight == 2'd1) ? !newest_bank : !current;
  assign enable_now = (pending && room) ? staged_enable : active_enable;
  assign bank_now = (pending && room) ? target : current;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      current <= 1'b0;
      active_enable <= 1'b0;
    end else if (apply) begin
      pending <= 1'b0;
      current <= target;
      active_enable <= staged_enable;
    end else if (apply_request) begin
      pending <= 1'b1;
    end
  end

  // Bank of the newest processed line
  // Lines leave in order, so with one line in flight it is this one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      newest_bank <= 1'b0;
    end else if (line_start && enable_now && room) begin
      newest_bank <= bank_now;
    end
  end

  // Active banks
  // A bank is loaded in every cycle in which an apply into it could happen, not only
  // in the apply cycle, so that line_start stays out of the gate enable. No line uses
  // the bank then, and the staged set cannot change while pending.
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic      load;
    logic      bank_clk;
    settings_t value;

    assign load = pending && room && target == bank[0];

    clock_gate u_gate (
      .clk(clk),
      .reset_n(rst_n),
      .enable(load),
      .test_enable(scan_en),
      .gated_clk(bank_clk)
    );

    always_ff @(posedge bank_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= staged;
      end
    end

    assign settings[bank] = value;
  end

  // Line numbers, counted as the lane hands them out
  // line_start comes from the camera interface across the block, so the count follows a register one cycle
  // late, as the lane's own number does, and its gate opens on that register (power report).
  logic        number_event;
  logic        number_clk;
  logic [15:0] line_number;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      number_event <= 1'b0;
    end else begin
      number_event <= line_start && enable_now;
    end
  end

  clock_gate u_number_gate (
    .clk(clk),
    .reset_n(rst_n),
    .enable(number_event),
    .test_enable(scan_en),
    .gated_clk(number_clk)
  );

  always_ff @(posedge number_clk or negedge rst_n) begin
    if (!rst_n) begin
      line_number <= '0;
    end else begin
      line_number <= line_number + 16'd1;
    end
  end

  // Event counters
  logic [15:0] line_errors;
  logic [15:0] lines_dropped;
  logic [15:0] records_dropped;
  logic [15:0] edge_overflows;
  logic [15:0] shadow_overflows;

  edg_regs_counter u_line_errors (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .increment({3'd0, line_error_event}),
    .count(line_errors)
  );

  edg_regs_counter u_lines_dropped (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .increment({3'd0, line_dropped_event}),
    .count(lines_dropped)
  );

  edg_regs_counter u_records_dropped (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .increment({3'd0, record_dropped_event}),
    .count(records_dropped)
  );

  edg_regs_counter u_edge_overflows (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .increment({3'd0, edge_overflow_event}),
    .count(edge_overflows)
  );

  edg_regs_counter u_shadow_overflows (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .increment(line_done ? shadow_overflow_count : 4'd0),
    .count(shadow_overflows)
  );

  // Read values
  always_comb begin
    read_data = '0;
    case (index)
      ENABLE: read_data[0] = staged_enable;
      THRESHOLD: read_data[14:0] = staged.threshold;
      GATE: read_data[17:0] = staged.gate;
      C0: read_data[17:0] = staged.c0;
      C1: read_data[17:0] = staged.c1;
      C2: read_data[17:0] = staged.c2;
      C3: read_data[17:0] = staged.c3;
      APPLY: read_data[0] = pending;
      LINE_NUMBER: read_data[15:0] = line_number;
      LINE_ERRORS: read_data[15:0] = line_errors;
      LINES_DROPPED: read_data[15:0] = lines_dropped;
      RECORDS_DROPPED: read_data[15:0] = records_dropped;
      EDGE_OVERFLOWS: read_data[15:0] = edge_overflows;
      SHADOW_OVERFLOWS: read_data[15:0] = shadow_overflows;
      default: ;
    endcase
  end

endmodule
