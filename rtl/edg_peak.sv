// Edge detection on the gradient window, two candidate pixels a beat.
// The first stage compares the window against the line's threshold and its neighbours, and forms the fit's
// numerator g[n+1] - g[n-1] and denominator 2g[n] - g[n-1] - g[n+1] for both candidates. The second counts the
// line's edges and passes the first EDGES_PER_LINE in pixel order, then the line's token and edge count.
// A token that follows two kept edges or another waiting token waits one cycle, with its own bank.
module edg_peak
  import edg_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              in_valid,
  input  logic              in_first,
  input  logic              in_end,
  input  logic              in_bank,
  input  logic              in_complete,
  input  logic [3:0][14:0]  window,
  input  logic [14:0]       threshold_bank0,
  input  logic [14:0]       threshold_bank1,

  output logic [1:0]        push_edges,
  output logic              push_token,
  output logic              push_bank,
  output logic [11:0]       first_center,
  output logic              first_rising,
  output logic [15:0]       first_numerator,
  output logic [16:0]       first_denominator,
  output logic [11:0]       second_center,
  output logic              second_rising,
  output logic [15:0]       second_numerator,
  output logic [16:0]       second_denominator,

  output logic              count_write,
  output logic [11:0]       count_value,
  output logic              count_overflow
);

  // Line threshold
  logic signed [16:0] threshold;

  assign threshold = $signed({2'b00, in_bank ? threshold_bank1 : threshold_bank0});

  // Level and neighbour tests
  // Window values 1 and 2 are the candidates, at pixels 2b-3 and 2b-2.
  logic signed [16:0] value [4];
  logic signed [16:0] slope [3];
  logic signed [16:0] numerator [2];
  logic signed [17:0] denominator [2];
  logic [1:0]         high;
  logic [1:0]         low;
  logic [1:0]         rising;
  logic [1:0]         falling;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      value[i] = 17'($signed(window[i]));
    end
    for (int i = 0; i < 3; i++) begin
      slope[i] = value[i + 1] - value[i];
    end
    for (int k = 0; k < 2; k++) begin
      high[k] = (value[k + 1] > 17'sd0) & (value[k + 1] >= threshold);
      low[k] = (value[k + 1] < 17'sd0) & (value[k + 1] + threshold <= 17'sd0);
      rising[k] = high[k] & (slope[k] > 17'sd0) & (slope[k + 1] <= 17'sd0);
      falling[k] = low[k] & (slope[k] < 17'sd0) & (slope[k + 1] >= 17'sd0);
      numerator[k] = value[k + 2] - value[k];
      denominator[k] = (18'(value[k + 1]) <<< 1) - 18'(value[k]) - 18'(value[k + 2]);
    end
  end

  // Pixel index of the first candidate, from -3 at a line's first beat
  logic [11:0] next_center;
  logic [11:0] center;

  assign center = in_first ? 12'(-3) : next_center;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_center <= '0;
    end else if (in_valid) begin
      next_center <= center + 12'd2;
    end
  end

  // Found edges
  logic             found_valid;
  logic             found_first;
  logic             found_end;
  logic             found_bank;
  logic [1:0]       found_rising;
  logic [1:0]       found_falling;
  logic [11:0]      found_center;
  logic [15:0]      found_numerator [2];
  logic [16:0]      found_denominator [2];
  logic             qualified;

  assign qualified = in_valid & in_complete;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      found_valid <= 1'b0;
      found_first <= 1'b0;
      found_end <= 1'b0;
      found_bank <= 1'b0;
      found_rising <= '0;
      found_falling <= '0;
      found_center <= '0;
      for (int k = 0; k < 2; k++) begin
        found_numerator[k] <= '0;
        found_denominator[k] <= '0;
      end
    end else begin
      found_valid <= in_valid;
      found_first <= in_first;
      found_end <= in_end;
      found_bank <= in_bank;
      found_rising <= rising & {2{qualified}};
      found_falling <= falling & {2{qualified}};
      found_center <= center;
      for (int k = 0; k < 2; k++) begin
        found_numerator[k] <= numerator[k][15:0];
        found_denominator[k] <= denominator[k][16:0];
      end
    end
  end

  // Edge count and keep rule
  logic [11:0] line_edges;
  logic [11:0] edges_before;
  logic [1:0]  edge_found;
  logic [11:0] edges_between;
  logic [11:0] edges_total;
  logic [1:0]  keep;

  assign edges_before = found_first ? 12'd0 : line_edges;
  assign edge_found = found_rising | found_falling;
  assign edges_between = edges_before + {11'd0, edge_found[0]};
  assign edges_total = edges_between + {11'd0, edge_found[1]};
  assign keep[0] = edge_found[0] & (edges_before < 12'(EDGES_PER_LINE));
  assign keep[1] = edge_found[1] & (edges_between < 12'(EDGES_PER_LINE));

  // A token behind two kept edges waits one cycle, so the queue takes at most two entries a cycle.
  // The next cycle carries no edge, because a line's first three beats never do, but it can carry the token
  // of a one-beat line. That token then waits in turn, with its own bank, so a run of one-beat lines moves
  // one token a cycle and each token stays one cycle late until the run ends.
  logic [1:0] kept;
  logic       token;
  logic       token_waiting;
  logic       waiting_bank;
  logic       token_delayed;

  assign kept = {1'b0, keep[0]} + {1'b0, keep[1]};
  assign token = found_valid & found_end;
  assign token_delayed = token & ((kept == 2'd2) | token_waiting);

  // Edges in pixel order, the first kept one in front
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_edges <= '0;
      token_waiting <= 1'b0;
      waiting_bank <= 1'b0;
      push_edges <= '0;
      push_token <= 1'b0;
      push_bank <= 1'b0;
      first_center <= '0;
      first_rising <= 1'b0;
      first_numerator <= '0;
      first_denominator <= '0;
      second_center <= '0;
      second_rising <= 1'b0;
      second_numerator <= '0;
      second_denominator <= '0;
      count_write <= 1'b0;
      count_value <= '0;
      count_overflow <= 1'b0;
    end else begin
      if (found_valid) begin
        line_edges <= edges_total;
      end
      token_waiting <= token_delayed;
      if (token_delayed) begin
        waiting_bank <= found_bank;
      end
      push_edges <= kept;
      push_token <= (token & !token_delayed) | token_waiting;
      push_bank <= token_waiting ? waiting_bank : found_bank;
      if (keep[0]) begin
        first_center <= found_center;
        first_rising <= found_rising[0];
        first_numerator <= found_numerator[0];
        first_denominator <= found_denominator[0];
      end else begin
        first_center <= found_center + 12'd1;
        first_rising <= found_rising[1];
        first_numerator <= found_numerator[1];
        first_denominator <= found_denominator[1];
      end
      second_center <= found_center + 12'd1;
      second_rising <= found_rising[1];
      second_numerator <= found_numerator[1];
      second_denominator <= found_denominator[1];
      count_write <= token;
      count_value <= edges_total;
      count_overflow <= edges_total > 12'(EDGES_PER_LINE);
      assert (!(token_waiting && kept != 2'd0));
    end
  end

endmodule
