// Shift FIFO with a clock gate per entry; the oldest entry is always entry 0.
module edg_lane_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             pop
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [WIDTH-1:0]      entry [DEPTH];
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] base;

  assign out_valid = count != '0;
  assign out_data = entry[0];
  assign base = count - COUNT_BITS'(pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= base + COUNT_BITS'(push);
      assert (!(pop && count == '0));
      assert (int'(base) + int'(push) <= DEPTH);
    end
  end

  // Entry i takes its successor on a pop, or the pushed word when it is the first free entry.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             shift;
    logic             load;
    logic             entry_clk;
    logic [WIDTH-1:0] next;
    logic [WIDTH-1:0] value;

    assign shift = pop & (COUNT_BITS'(i + 1) < count);
    assign load = shift | (push & (pop ? COUNT_BITS'(i + 1) == count : COUNT_BITS'(i) == count));

    if (i + 1 < DEPTH) begin : g_shift
      assign next = shift ? entry[i + 1] : push_data;
    end else begin : g_last
      assign next = push_data;
    end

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
        value <= next;
      end
    end

    assign entry[i] = value;
  end

endmodule
