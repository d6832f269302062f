// Sub-pixel parabola fit, one edge or token a clock.
// The candidate brings num and den formed on g, and stage 1 takes their magnitudes and the sign of q, since
// h = -g only flips both signs for a falling edge. Stage 2 forms the dividend 64|num| + den and 3 den, so that
// with the divisor D = 2 den every multiple is a shift, and stages 3 to 5 are radix-4 restoring steps for
// quotient bits 5:4, 3:2 and 1:0.
// Because |num| <= den the quotient is at most 32, so the first step never needs 3 x 16D.
// Stage 6 applies the sign and adds 64n. Tokens pass through in order with position 0.
module edg_fit
  import edg_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic        in_token,
  input  logic        in_bank,
  input  logic [11:0] in_center,
  input  logic        in_rising,
  input  logic [15:0] in_numerator,
  input  logic [16:0] in_denominator,

  output logic        out_valid,
  output lane_item_t  out_item
);

  // Pipeline clock gate
  // The power report shows these registers holding in almost every workload cycle on a running clock, so
  // they are clocked only while an item is in the pipeline or arriving. Data behind an invalid stage is never read.
  logic pipeline_enable;
  logic pipeline_clk;
  logic pipe_s1_valid;
  logic pipe_s2_valid;
  logic pipe_s3_valid;
  logic pipe_s4_valid;
  logic pipe_s5_valid;
  logic pipe_s6_valid;

  assign pipeline_enable = in_valid | pipe_s1_valid | pipe_s2_valid | pipe_s3_valid | pipe_s4_valid | pipe_s5_valid
                         | pipe_s6_valid;

  clock_gate u_pipeline_gate (
    .clk(clk),
    .reset_n(rst_n),
    .enable(pipeline_enable),
    .test_enable(scan_en),
    .gated_clk(pipeline_clk)
  );

  // Magnitudes and sign
  logic signed [15:0] numerator;
  logic signed [16:0] denominator;
  logic [15:0]        numerator_magnitude;
  logic [16:0]        denominator_magnitude;
  logic [15:0]        pipe_s1_magnitude;
  logic               pipe_s1_negative;
  logic [15:0]        pipe_s1_denominator;
  logic [11:0]        pipe_s1_center;
  logic               pipe_s1_token;
  logic               pipe_s1_bank;
  logic               pipe_s1_rising;

  assign numerator = $signed(in_numerator);
  assign denominator = $signed(in_denominator);
  assign numerator_magnitude = numerator[15] ? 16'd0 - in_numerator : in_numerator;
  assign denominator_magnitude = denominator[16] ? 17'd0 - in_denominator : in_denominator;

  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_s1_magnitude <= '0;
      pipe_s1_negative <= 1'b0;
      pipe_s1_denominator <= '0;
      pipe_s1_center <= '0;
      pipe_s1_valid <= 1'b0;
      pipe_s1_token <= 1'b0;
      pipe_s1_bank <= 1'b0;
      pipe_s1_rising <= 1'b0;
    end else begin
      pipe_s1_magnitude <= numerator_magnitude;
      pipe_s1_negative <= in_rising ? numerator < 16'sd0 : numerator > 16'sd0;
      pipe_s1_denominator <= denominator_magnitude[15:0];
      pipe_s1_center <= in_center;
      pipe_s1_valid <= in_valid;
      pipe_s1_token <= in_token;
      pipe_s1_bank <= in_bank;
      pipe_s1_rising <= in_rising;
      if (in_valid && !in_token) begin
        assert (in_rising ? denominator > 17'sd0 : denominator < 17'sd0);
        assert (!denominator_magnitude[16] && numerator_magnitude <= denominator_magnitude[15:0]);
      end
    end
  end

  // Dividend and divisor multiples
  logic [22:0] pipe_s2_dividend;
  logic [15:0] pipe_s2_denominator;
  logic [17:0] pipe_s2_triple;
  logic        pipe_s2_negative;
  logic [11:0] pipe_s2_center;
  logic        pipe_s2_token;
  logic        pipe_s2_bank;
  logic        pipe_s2_rising;

  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_s2_dividend <= '0;
      pipe_s2_denominator <= '0;
      pipe_s2_triple <= '0;
      pipe_s2_negative <= 1'b0;
      pipe_s2_center <= '0;
      pipe_s2_valid <= 1'b0;
      pipe_s2_token <= 1'b0;
      pipe_s2_bank <= 1'b0;
      pipe_s2_rising <= 1'b0;
    end else begin
      pipe_s2_dividend <= {1'b0, pipe_s1_magnitude, 6'd0} + 23'(pipe_s1_denominator);
      pipe_s2_denominator <= pipe_s1_denominator;
      pipe_s2_triple <= {1'b0, pipe_s1_denominator, 1'b0} + {2'b0, pipe_s1_denominator};
      pipe_s2_negative <= pipe_s1_negative;
      pipe_s2_center <= pipe_s1_center;
      pipe_s2_valid <= pipe_s1_valid;
      pipe_s2_token <= pipe_s1_token;
      pipe_s2_bank <= pipe_s1_bank;
      pipe_s2_rising <= pipe_s1_rising;
    end
  end

  // Quotient bits 5:4, against 16D and 32D
  logic [23:0] less_sixteen;
  logic [23:0] less_thirty_two;
  logic [20:0] pipe_s3_remainder;
  logic [1:0]  pipe_s3_quotient;
  logic [15:0] pipe_s3_denominator;
  logic [17:0] pipe_s3_triple;
  logic        pipe_s3_negative;
  logic [11:0] pipe_s3_center;
  logic        pipe_s3_token;
  logic        pipe_s3_bank;
  logic        pipe_s3_rising;

  assign less_sixteen = {1'b0, pipe_s2_dividend} - {3'b0, pipe_s2_denominator, 5'd0};
  assign less_thirty_two = {1'b0, pipe_s2_dividend} - {2'b0, pipe_s2_denominator, 6'd0};

  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_s3_remainder <= '0;
      pipe_s3_quotient <= '0;
      pipe_s3_denominator <= '0;
      pipe_s3_triple <= '0;
      pipe_s3_negative <= 1'b0;
      pipe_s3_center <= '0;
      pipe_s3_valid <= 1'b0;
      pipe_s3_token <= 1'b0;
      pipe_s3_bank <= 1'b0;
      pipe_s3_rising <= 1'b0;
    end else begin
      if (!less_thirty_two[23]) begin
        pipe_s3_remainder <= less_thirty_two[20:0];
        pipe_s3_quotient <= 2'd2;
      end else if (!less_sixteen[23]) begin
        pipe_s3_remainder <= less_sixteen[20:0];
        pipe_s3_quotient <= 2'd1;
      end else begin
        pipe_s3_remainder <= pipe_s2_dividend[20:0];
        pipe_s3_quotient <= 2'd0;
      end
      assert (less_thirty_two[23] || less_thirty_two[22:21] == 2'd0);
      assert (!less_thirty_two[23] || less_sixteen[23] || less_sixteen[22:21] == 2'd0);
      assert (!less_sixteen[23] || pipe_s2_dividend[22:21] == 2'd0);
      pipe_s3_denominator <= pipe_s2_denominator;
      pipe_s3_triple <= pipe_s2_triple;
      pipe_s3_negative <= pipe_s2_negative;
      pipe_s3_center <= pipe_s2_center;
      pipe_s3_valid <= pipe_s2_valid;
      pipe_s3_token <= pipe_s2_token;
      pipe_s3_bank <= pipe_s2_bank;
      pipe_s3_rising <= pipe_s2_rising;
    end
  end

  // Quotient bits 3:2, against 4D, 8D and 12D
  logic [21:0] less_four;
  logic [21:0] less_eight;
  logic [21:0] less_twelve;
  logic [18:0] pipe_s4_remainder;
  logic [3:0]  pipe_s4_quotient;
  logic [15:0] pipe_s4_denominator;
  logic [17:0] pipe_s4_triple;
  logic        pipe_s4_negative;
  logic [11:0] pipe_s4_center;
  logic        pipe_s4_token;
  logic        pipe_s4_bank;
  logic        pipe_s4_rising;

  assign less_four = {1'b0, pipe_s3_remainder} - {3'b0, pipe_s3_denominator, 3'd0};
  assign less_eight = {1'b0, pipe_s3_remainder} - {2'b0, pipe_s3_denominator, 4'd0};
  assign less_twelve = {1'b0, pipe_s3_remainder} - {1'b0, pipe_s3_triple, 3'd0};

  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_s4_remainder <= '0;
      pipe_s4_quotient <= '0;
      pipe_s4_denominator <= '0;
      pipe_s4_triple <= '0;
      pipe_s4_negative <= 1'b0;
      pipe_s4_center <= '0;
      pipe_s4_valid <= 1'b0;
      pipe_s4_token <= 1'b0;
      pipe_s4_bank <= 1'b0;
      pipe_s4_rising <= 1'b0;
    end else begin
      if (!less_twelve[21]) begin
        pipe_s4_remainder <= less_twelve[18:0];
        pipe_s4_quotient <= {pipe_s3_quotient, 2'd3};
      end else if (!less_eight[21]) begin
        pipe_s4_remainder <= less_eight[18:0];
        pipe_s4_quotient <= {pipe_s3_quotient, 2'd2};
      end else if (!less_four[21]) begin
        pipe_s4_remainder <= less_four[18:0];
        pipe_s4_quotient <= {pipe_s3_quotient, 2'd1};
      end else begin
        pipe_s4_remainder <= pipe_s3_remainder[18:0];
        pipe_s4_quotient <= {pipe_s3_quotient, 2'd0};
      end
      assert (less_twelve[21] || less_twelve[20:19] == 2'd0);
      assert (!less_twelve[21] || less_eight[21] || less_eight[20:19] == 2'd0);
      assert (!less_eight[21] || less_four[21] || less_four[20:19] == 2'd0);
      assert (!less_four[21] || pipe_s3_remainder[20:19] == 2'd0);
      pipe_s4_denominator <= pipe_s3_denominator;
      pipe_s4_triple <= pipe_s3_triple;
      pipe_s4_negative <= pipe_s3_negative;
      pipe_s4_center <= pipe_s3_center;
      pipe_s4_valid <= pipe_s3_valid;
      pipe_s4_token <= pipe_s3_token;
      pipe_s4_bank <= pipe_s3_bank;
      pipe_s4_rising <= pipe_s3_rising;
    end
  end

  // Quotient bits 1:0, against D, 2D and 3D
  logic        at_least_one;
  logic        at_least_two;
  logic        at_least_three;
  logic [5:0]  pipe_s5_quotient;
  logic        pipe_s5_negative;
  logic [11:0] pipe_s5_center;
  logic        pipe_s5_token;
  logic        pipe_s5_bank;
  logic        pipe_s5_rising;

  assign at_least_one = pipe_s4_remainder >= {2'b0, pipe_s4_denominator, 1'b0};
  assign at_least_two = pipe_s4_remainder >= {1'b0, pipe_s4_denominator, 2'd0};
  assign at_least_three = pipe_s4_remainder >= {pipe_s4_triple, 1'b0};

  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_s5_quotient <= '0;
      pipe_s5_negative <= 1'b0;
      pipe_s5_center <= '0;
      pipe_s5_valid <= 1'b0;
      pipe_s5_token <= 1'b0;
      pipe_s5_bank <= 1'b0;
      pipe_s5_rising <= 1'b0;
    end else begin
      if (at_least_three) begin
        pipe_s5_quotient <= {pipe_s4_quotient, 2'd3};
      end else if (at_least_two) begin
        pipe_s5_quotient <= {pipe_s4_quotient, 2'd2};
      end else if (at_least_one) begin
        pipe_s5_quotient <= {pipe_s4_quotient, 2'd1};
      end else begin
        pipe_s5_quotient <= {pipe_s4_quotient, 2'd0};
      end
      pipe_s5_negative <= pipe_s4_negative;
      pipe_s5_center <= pipe_s4_center;
      pipe_s5_valid <= pipe_s4_valid;
      pipe_s5_token <= pipe_s4_token;
      pipe_s5_bank <= pipe_s4_bank;
      pipe_s5_rising <= pipe_s4_rising;
    end
  end

  // Position x = 64n + q
  logic signed [6:0] offset;
  logic [17:0]       position;
  logic [17:0]       pipe_s6_position;
  logic              pipe_s6_token;
  logic              pipe_s6_bank;
  logic              pipe_s6_rising;

  assign offset = pipe_s5_negative ? -$signed({1'b0, pipe_s5_quotient}) : $signed({1'b0, pipe_s5_quotient});
  assign position = {pipe_s5_center, 6'd0} + 18'(offset);

  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_s6_position <= '0;
      pipe_s6_valid <= 1'b0;
      pipe_s6_token <= 1'b0;
      pipe_s6_bank <= 1'b0;
      pipe_s6_rising <= 1'b0;
    end else begin
      pipe_s6_position <= pipe_s5_token ? 18'd0 : position;
      pipe_s6_valid <= pipe_s5_valid;
      pipe_s6_token <= pipe_s5_token;
      pipe_s6_bank <= pipe_s5_bank;
      pipe_s6_rising <= pipe_s5_rising;
      assert (!(pipe_s5_valid && !pipe_s5_token && pipe_s5_quotient > 6'd32));
    end
  end

  assign out_valid = pipe_s6_valid;
  assign out_item.token = pipe_s6_token;
  assign out_item.bank = pipe_s6_bank;
  assign out_item.rising = pipe_s6_rising;
  assign out_item.position = pipe_s6_position;

endmodule
