// Edge queue of a lane, ahead of the shared calibration.
// It holds the fitted edges and tokens of two lines, the most a lane can have in flight, so it never fills.
// The oldest item waits in a head register and the rest in a ring with a clock gate per entry, so the item
// leaves from a register and item_ready from the arbiter reaches only the head and the pointers.
module edg_edge_queue
  import edg_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  input  logic       in_valid,
  input  lane_item_t in_item,

  output logic       item_valid,
  output lane_item_t item,
  input  logic       item_ready
);

  localparam int DEPTH = 2 * (EDGES_PER_LINE + 1);
  localparam int RING = DEPTH - 1;
  localparam int POINTER_BITS = $clog2(RING);
  localparam int COUNT_BITS = $clog2(RING + 1);

  // Ring
  // Every item is written at the write pointer, which only moves when the item stays in the ring.
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   stored;
  lane_item_t              entry [RING];

  for (genvar i = 0; i < RING; i++) begin : g_entry
    logic       load;
    logic       entry_clk;
    lane_item_t value;

    assign load = in_valid & (write_pointer == POINTER_BITS'(i));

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
        value <= in_item;
      end
    end

    assign entry[i] = value;
  end

  // Head and pointers
  logic take;
  logic from_ring;
  logic bypass;
  logic keep_input;

  assign take = ~item_valid | item_ready;
  assign from_ring = take & (stored != '0);
  assign bypass = take & (stored == '0) & in_valid;
  assign keep_input = in_valid & ~bypass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      item_valid <= 1'b0;
    end else if (take) begin
      item_valid <= from_ring | bypass;
    end
  end

  // Head clock gate
  // The power report shows the head and pointers holding through the workload on a running clock. They change
  // only while an item arrives or waits in the ring, and the enable leaves out item_ready, which comes from the
  // calibration across the block.
  logic head_clk;

  clock_gate u_head_gate (
    .clk(clk),
    .reset_n(rst_n),
    .enable(in_valid | (stored != '0)),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      item <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
    end else begin
      if (from_ring) begin
        item <= entry[read_pointer];
      end else if (bypass) begin
        item <= in_item;
      end
      if (keep_input) begin
        write_pointer <= (write_pointer == POINTER_BITS'(RING - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (from_ring) begin
        read_pointer <= (read_pointer == POINTER_BITS'(RING - 1)) ? '0 : read_pointer + 1'b1;
      end
      stored <= stored + COUNT_BITS'(keep_input) - COUNT_BITS'(from_ring);
      assert (!(keep_input && !from_ring && stored == COUNT_BITS'(RING)));
    end
  end

endmodule
