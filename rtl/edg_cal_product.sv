// Signed 18 by 18 product plus the Horner rounding constant, left in carry-save form
module edg_cal_product (
  input  logic [17:0] multiplicand,
  input  logic [17:0] multiplier,
  output logic [35:0] sum,
  output logic [35:0] carry
);

  localparam int WIDTH = 18;
  localparam int ROWS = WIDTH + 1;

  function automatic int rows_after(int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // Baugh-Wooley rows: the sign products are inverted, and 2^18 + 2^35 restores them modulo 2^36.
  // The last row also carries the rounding term 2^16 of the step.
  logic [ROWS-1:0][2*WIDTH-1:0] partial;

  always_comb begin
    partial = '0;
    for (int i = 0; i < WIDTH; i++) begin
      for (int j = 0; j < WIDTH; j++) begin
        partial[i][i+j] = (multiplicand[j] & multiplier[i]) ^ ((i == WIDTH - 1) != (j == WIDTH - 1));
      end
    end
    partial[ROWS-1] = (36'd1 << 35) | (36'd1 << 18) | (36'd1 << 16);
  end

  // Three rows into two at each level
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT = rows_after(level);
    localparam int GROUPS = COUNT / 3;
    localparam int NEXT = rows_after(level + 1);

    logic [COUNT-1:0][2*WIDTH-1:0] rows;
    logic [NEXT-1:0][2*WIDTH-1:0]  reduced;

    if (level == 0) begin : g_first
      assign rows = partial;
    end else begin : g_later
      assign rows = g_level[level-1].reduced;
    end

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [2*WIDTH-1:0] first;
      logic [2*WIDTH-1:0] second;
      logic [2*WIDTH-1:0] third;
      logic [2*WIDTH-2:0] majority;

      assign first = rows[3*group];
      assign second = rows[3*group+1];
      assign third = rows[3*group+2];
      assign majority = (2*WIDTH-1)'((first & second) | (first & third) | (second & third));
      assign reduced[2*group] = first ^ second ^ third;
      assign reduced[2*group+1] = {majority, 1'b0};
    end

    for (genvar rest = 3 * GROUPS; rest < COUNT; rest++) begin : g_rest
      assign reduced[rest-GROUPS] = rows[rest];
    end
  end

  assign sum = g_level[LEVELS-1].reduced[0];
  assign carry = g_level[LEVELS-1].reduced[1];

endmodule
