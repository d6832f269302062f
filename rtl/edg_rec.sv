// Record queue and AXI4-Stream output.
// A record is written whole into a free entry in the cycle it arrives, or dropped whole when there is
// none, and that camera's next queued header then carries the drop flags. Beats leave the head entry
// one per clock into a two-entry output buffer, which is the only logic that sees rec_tready.
module edg_rec
  import edg_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic                        record_valid,
  input  logic [1:0]                  record_camera,
  input  logic [RECORD_BEATS*64-1:0]  record_data,
  output logic [LANES-1:0]            record_dropped_event,

  output logic                        rec_tvalid,
  output logic [63:0]                 rec_tdata,
  output logic                        rec_tlast,
  input  logic                        rec_tready
);

  localparam int ENTRIES = RECORD_QUEUE_RECORDS;
  localparam int ENTRY_BITS = $clog2(ENTRIES);
  localparam int COUNT_BITS = $clog2(ENTRIES + 1);
  localparam int BEAT_BITS = $clog2(RECORD_BEATS);
  localparam logic [ENTRY_BITS-1:0] LAST_ENTRY = ENTRY_BITS'(ENTRIES - 1);
  localparam int SLOTS = ENTRIES * RECORD_BEATS;
  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam logic [SLOT_BITS-1:0] LAST_SLOT = SLOT_BITS'(SLOTS - 1);
  localparam logic [BEAT_BITS-1:0] LAST_BEAT = BEAT_BITS'(RECORD_BEATS - 1);

  // Queue state
  logic [COUNT_BITS-1:0] used;
  logic [ENTRY_BITS-1:0] write_entry;
  logic [SLOT_BITS-1:0]  head_slot;
  logic [BEAT_BITS-1:0]  head_beat;
  logic                  skid_valid;

  // Hand-off to the output buffer
  // It depends on the buffer's registered state alone, to keep rec_tready off the queue.
  logic beat_move;
  logic head_done;

  assign beat_move = used != '0 && !skid_valid;
  assign head_done = beat_move && head_beat == LAST_BEAT;

  // An entry whose last beat leaves in this cycle counts as free
  logic entry_free;
  logic enqueue;
  logic drop;

  assign entry_free = used != COUNT_BITS'(ENTRIES) || head_done;
  assign enqueue = record_valid && entry_free;
  assign drop = record_valid && !entry_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      used <= '0;
      write_entry <= '0;
      head_slot <= '0;
      head_beat <= '0;
    end else begin
      if (enqueue && !head_done) begin
        used <= used + 1'b1;
      end else if (head_done && !enqueue) begin
        used <= used - 1'b1;
      end
      if (enqueue) begin
        write_entry <= write_entry == LAST_ENTRY ? '0 : write_entry + 1'b1;
      end
      if (beat_move) begin
        head_slot <= head_slot == LAST_SLOT ? '0 : head_slot + 1'b1;
        head_beat <= head_beat == LAST_BEAT ? '0 : head_beat + 1'b1;
      end
    end
  end

  // Sticky drop flags per camera
  logic [LANES-1:0] record_dropped_flag;
  logic [LANES-1:0] lines_dropped_flag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_dropped_flag <= '0;
      lines_dropped_flag <= '0;
      record_dropped_event <= '0;
    end else begin
      for (int camera = 0; camera < LANES; camera++) begin
        record_dropped_event[camera] <= drop && record_camera == 2'(camera);
        if (record_valid && record_camera == 2'(camera)) begin
          record_dropped_flag[camera] <= drop;
          lines_dropped_flag[camera] <= drop && (lines_dropped_flag[camera] || record_data[4]);
        end
      end
    end
  end

  // Header with the flags of earlier drops
  logic [RECORD_BEATS*64-1:0] queued_record;

  always_comb begin
    queued_record = record_data;
    for (int camera = 0; camera < LANES; camera++) begin
      if (record_camera == 2'(camera)) begin
        queued_record[3] = record_data[3] || record_dropped_flag[camera];
        queued_record[4] = record_data[4] || lines_dropped_flag[camera];
      end
    end
  end

  // Entries, each behind its own clock gate
  logic [SLOTS-1:0][63:0] slots;

  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    logic                          load;
    logic                          entry_clk;
    logic [RECORD_BEATS-1:0][63:0] value;

    assign load = enqueue && write_entry == ENTRY_BITS'(index);

    clock_gate u_gate (
      .clk(clk),
      .reset_n(rst_n),
      .enable(load),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= queued_record;
      end
    end

    assign slots[index*RECORD_BEATS +: RECORD_BEATS] = value;
  end

  // Head beat
  logic [63:0] head_data;

  assign head_data = slots[head_slot];

  // Output buffer: the port register and one skid entry
  logic [63:0] skid_data;
  logic        skid_last;
  logic        output_open;

  assign output_open = !rec_tvalid || rec_tready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_tvalid <= 1'b0;
      rec_tdata <= '0;
      rec_tlast <= 1'b0;
      skid_valid <= 1'b0;
      skid_data <= '0;
      skid_last <= 1'b0;
    end else if (output_open) begin
      if (skid_valid) begin
        rec_tvalid <= 1'b1;
        rec_tdata <= skid_data;
        rec_tlast <= skid_last;
        skid_valid <= 1'b0;
      end else begin
        rec_tvalid <= beat_move;
        if (beat_move) begin
          rec_tdata <= head_data;
          rec_tlast <= head_beat == LAST_BEAT;
        end
      end
    end else if (beat_move) begin
      skid_valid <= 1'b1;
      skid_data <= head_data;
      skid_last <= head_beat == LAST_BEAT;
    end
  end

endmodule
