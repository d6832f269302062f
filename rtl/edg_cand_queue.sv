// Candidate queue: up to two entries in and one out to the fit in every cycle.
// Entries alternate between two banks of single-input FIFOs, and the fit reads the two heads in turn,
// so the order is kept and each bank takes at most one entry a cycle.
module edg_cand_queue
  import edg_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [1:0]  push_edges,
  input  logic        push_token,
  input  logic        push_bank,
  input  logic [11:0] first_center,
  input  logic        first_rising,
  input  logic [15:0] first_numerator,
  input  logic [16:0] first_denominator,
  input  logic [11:0] second_center,
  input  logic        second_rising,
  input  logic [15:0] second_numerator,
  input  logic [16:0] second_denominator,

  output logic        head_valid,
  output logic        head_token,
  output logic        head_bank,
  output logic [11:0] head_center,
  output logic        head_rising,
  output logic [15:0] head_numerator,
  output logic [16:0] head_denominator
);

  localparam int DEPTH = EDGES_PER_LINE + 2;

  typedef struct packed {
    logic        token;
    logic        bank;
    logic [11:0] center;
    logic        rising;
    logic [15:0] numerator;
    logic [16:0] denominator;
  } candidate_t;

  // Entries written this cycle, in order
  candidate_t first_edge;
  candidate_t second_edge;
  candidate_t token_entry;
  candidate_t slot [2];
  logic [1:0] pushes;

  always_comb begin
    first_edge.token = 1'b0;
    first_edge.bank = push_bank;
    first_edge.center = first_center;
    first_edge.rising = first_rising;
    first_edge.numerator = first_numerator;
    first_edge.denominator = first_denominator;
    second_edge.token = 1'b0;
    second_edge.bank = push_bank;
    second_edge.center = second_center;
    second_edge.rising = second_rising;
    second_edge.numerator = second_numerator;
    second_edge.denominator = second_denominator;
    token_entry = '0;
    token_entry.token = 1'b1;
    token_entry.bank = push_bank;
  end

  assign pushes = push_edges + {1'b0, push_token};
  assign slot[0] = (push_edges != 2'd0) ? first_edge : token_entry;
  assign slot[1] = (push_edges == 2'd2) ? second_edge : token_entry;

  // Bank order
  logic write_bank;
  logic read_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_bank <= 1'b0;
      read_bank <= 1'b0;
    end else begin
      write_bank <= write_bank ^ pushes[0];
      read_bank <= read_bank ^ head_valid;
      assert (pushes != 2'd3);
    end
  end

  // Two banks
  logic [1:0]  bank_valid;
  candidate_t  bank_head [2];

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic       own_first;
    logic       push;
    candidate_t push_data;

    assign own_first = write_bank == 1'(bank);
    assign push = own_first ? pushes != 2'd0 : pushes == 2'd2;
    assign push_data = own_first ? slot[0] : slot[1];

    edg_lane_fifo #(
      .WIDTH($bits(candidate_t)),
      .DEPTH(DEPTH / 2)
    ) u_fifo (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .push(push),
      .push_data(push_data),
      .out_valid(bank_valid[bank]),
      .out_data(bank_head[bank]),
      .pop(head_valid & (read_bank == 1'(bank)))
    );
  end

  // The fit takes the head in every cycle
  candidate_t head;

  assign head_valid = bank_valid[read_bank];
  assign head = bank_head[read_bank];
  assign head_token = head.token;
  assign head_bank = head.bank;
  assign head_center = head.center;
  assign head_rising = head.rising;
  assign head_numerator = head.numerator;
  assign head_denominator = head.denominator;

endmodule
