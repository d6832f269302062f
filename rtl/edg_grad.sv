// Five-tap gradient, two pixels a beat.
// Beat b brings c[2b] and c[2b+1], and with the two previous beats of the line it gives g[2b-2] and g[2b-1].
// Stage 1 takes the four pixel differences, stage 2 adds them, and stage 3 joins the pair with the previous
// beat's pair into the four-value window that the peak stage reads. A window is marked complete only from the
// fourth beat of a line, so no result uses pixels of another line.
module edg_grad (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              in_valid,
  input  logic              in_first,
  input  logic              in_end,
  input  logic              in_bank,
  input  logic [11:0]       pixel_even,
  input  logic [11:0]       pixel_odd,

  output logic              out_valid,
  output logic              out_first,
  output logic              out_end,
  output logic              out_bank,
  output logic              out_complete,
  output logic [3:0][14:0]  window
);

  // Pixels of the two previous beats, c[2b-4] to c[2b-1]
  logic [11:0] pixel_history [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        pixel_history[i] <= '0;
      end
    end else if (in_valid) begin
      pixel_history[0] <= pixel_history[2];
      pixel_history[1] <= pixel_history[3];
      pixel_history[2] <= pixel_even;
      pixel_history[3] <= pixel_odd;
    end
  end

  // Pixel differences
  logic signed [12:0] pipe_s1_outer_even;
  logic signed [12:0] pipe_s1_inner_even;
  logic signed [12:0] pipe_s1_outer_odd;
  logic signed [12:0] pipe_s1_inner_odd;
  logic               pipe_s1_valid;
  logic               pipe_s1_first;
  logic               pipe_s1_end;
  logic               pipe_s1_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_s1_outer_even <= '0;
      pipe_s1_inner_even <= '0;
      pipe_s1_outer_odd <= '0;
      pipe_s1_inner_odd <= '0;
      pipe_s1_valid <= 1'b0;
      pipe_s1_first <= 1'b0;
      pipe_s1_end <= 1'b0;
      pipe_s1_bank <= 1'b0;
    end else begin
      pipe_s1_outer_even <= $signed({1'b0, pixel_even}) - $signed({1'b0, pixel_history[0]});
      pipe_s1_inner_even <= $signed({1'b0, pixel_history[3]}) - $signed({1'b0, pixel_history[1]});
      pipe_s1_outer_odd <= $signed({1'b0, pixel_odd}) - $signed({1'b0, pixel_history[1]});
      pipe_s1_inner_odd <= $signed({1'b0, pixel_even}) - $signed({1'b0, pixel_history[2]});
      pipe_s1_valid <= in_valid;
      pipe_s1_first <= in_first;
      pipe_s1_end <= in_end;
      pipe_s1_bank <= in_bank;
    end
  end

  // Gradient pair
  // The range is -12,285 to 12,285, so 15 bits carry every value.
  logic signed [14:0] pipe_s2_even;
  logic signed [14:0] pipe_s2_odd;
  logic               pipe_s2_valid;
  logic               pipe_s2_first;
  logic               pipe_s2_end;
  logic               pipe_s2_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_s2_even <= '0;
      pipe_s2_odd <= '0;
      pipe_s2_valid <= 1'b0;
      pipe_s2_first <= 1'b0;
      pipe_s2_end <= 1'b0;
      pipe_s2_bank <= 1'b0;
    end else begin
      pipe_s2_even <= 15'(pipe_s1_outer_even) + (15'(pipe_s1_inner_even) <<< 1);
      pipe_s2_odd <= 15'(pipe_s1_outer_odd) + (15'(pipe_s1_inner_odd) <<< 1);
      pipe_s2_valid <= pipe_s1_valid;
      pipe_s2_first <= pipe_s1_first;
      pipe_s2_end <= pipe_s1_end;
      pipe_s2_bank <= pipe_s1_bank;
    end
  end

  // Previous pair and position in the line
  logic [14:0] gradient_history [2];
  logic [1:0]  beats_before;
  logic        complete;

  assign complete = pipe_s2_valid & ~pipe_s2_first & (beats_before == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gradient_history[0] <= '0;
      gradient_history[1] <= '0;
      beats_before <= '0;
    end else if (pipe_s2_valid) begin
      gradient_history[0] <= pipe_s2_even;
      gradient_history[1] <= pipe_s2_odd;
      if (pipe_s2_first) begin
        beats_before <= 2'd1;
      end else if (beats_before != 2'd3) begin
        beats_before <= beats_before + 2'd1;
      end
    end
  end

  // Window g[2b-4] to g[2b-1]
  logic [3:0][14:0] pipe_s3_window;
  logic             pipe_s3_valid;
  logic             pipe_s3_first;
  logic             pipe_s3_end;
  logic             pipe_s3_bank;
  logic             pipe_s3_complete;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_s3_window <= '0;
      pipe_s3_valid <= 1'b0;
      pipe_s3_first <= 1'b0;
      pipe_s3_end <= 1'b0;
      pipe_s3_bank <= 1'b0;
      pipe_s3_complete <= 1'b0;
    end else begin
      pipe_s3_window <= {pipe_s2_odd, pipe_s2_even, gradient_history[1], gradient_history[0]};
      pipe_s3_valid <= pipe_s2_valid;
      pipe_s3_first <= pipe_s2_first;
      pipe_s3_end <= pipe_s2_end;
      pipe_s3_bank <= pipe_s2_bank;
      pipe_s3_complete <= complete;
    end
  end

  assign out_valid = pipe_s3_valid;
  assign out_first = pipe_s3_first;
  assign out_end = pipe_s3_end;
  assign out_bank = pipe_s3_bank;
  assign out_complete = pipe_s3_complete;
  assign window = pipe_s3_window;

endmodule
