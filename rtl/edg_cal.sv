// Shared calibration of the three lanes' edges to 0.1 um.
// A round-robin arbiter takes one item a clock and centres its position, then three Horner steps of two
// stages each evaluate the camera's cubic, with rounding and saturation after every step.
// Each stage reads its coefficient from the item's own camera and bank, so a line keeps one set of
// coefficients while the next line's edges follow it through the pipeline. Tokens pass with the same latency.
module edg_cal
  import edg_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic [LANES-1:0]           item_valid,
  input  lane_item_t [LANES-1:0]     item,
  output logic [LANES-1:0]           item_ready,

  input  settings_t [LANES-1:0][1:0] settings,

  output logic                       out_valid,
  output cal_item_t                  out_item
);

  localparam int STEPS = 3;

  typedef struct packed {
    logic       token;
    logic       bank;
    logic [1:0] camera;
    logic       rising;
  } tag_t;

  function automatic logic [17:0] saturate(logic [18:0] value);
    if (value[18] != value[17]) begin
      return value[18] ? 18'h20000 : 18'h1FFFF;
    end
    return value[17:0];
  endfunction

  // Coefficients c0 to c3 of each camera and bank, indexed by k
  logic [LANES-1:0][1:0][3:0][17:0] coefficients;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_coefficients
    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
      assign coefficients[lane][bank] = {settings[lane][bank].c3, settings[lane][bank].c2, settings[lane][bank].c1, settings[lane][bank].c0};
    end
  end

  // Stage outputs, index 0 for the arbiter and STEPS for the last step
  logic [STEPS:0]         stage_valid;
  tag_t [STEPS:0]         stage_tag;
  logic [STEPS-1:0][17:0] stage_offset;
  logic [STEPS-1:0][17:0] stage_term;
  logic [STEPS-1:0]       product_busy;
  logic [18:0]            final_sum;

  // Pipeline clock gate
  logic pipeline_enable;
  logic pipeline_clk;
  logic grant_any;

  assign pipeline_enable = grant_any || |stage_valid || |product_busy || out_valid;

  clock_gate u_pipeline_gate (
    .clk(clk),
    .reset_n(rst_n),
    .enable(pipeline_enable),
    .test_enable(scan_en),
    .gated_clk(pipeline_clk)
  );

  // Round-robin arbiter
  logic [1:0]       last_lane;
  logic [LANES-1:0] eligible;
  logic [1:0]       grant_lane;
  lane_item_t       granted;
  logic             arbiter_valid;
  tag_t             arbiter_tag;
  logic [17:0]      arbiter_offset;
  logic [17:0]      arbiter_term;

  // Hold back a lane's token for a cycle when its previous token was taken in the last cycle. The tracking
  // unit reads the line facts at every token, and the lane moves on to the next line's facts only in the
  // cycle after the previous record.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      eligible[lane] = item_valid[lane];
      if (item[lane].token && arbiter_valid && arbiter_tag.token && arbiter_tag.camera == 2'(lane)) begin
        eligible[lane] = 1'b0;
      end
    end
  end

  // Lowest waiting lane above the last grant, else the lowest waiting lane
  always_comb begin
    grant_lane = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (eligible[lane]) begin
        grant_lane = 2'(lane);
      end
    end
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (eligible[lane] && 2'(lane) > last_lane) begin
        grant_lane = 2'(lane);
      end
    end
  end

  assign grant_any = |eligible;
  assign granted = item[grant_lane];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      item_ready[lane] = grant_any && grant_lane == 2'(lane);
    end
  end

  // Arbiter and centring
  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_lane <= '0;
      arbiter_valid <= 1'b0;
      arbiter_tag <= '0;
      arbiter_offset <= '0;
      arbiter_term <= '0;
    end else begin
      if (grant_any) begin
        last_lane <= grant_lane;
      end
      arbiter_valid <= grant_any;
      arbiter_tag <= '{token: granted.token, bank: granted.bank, camera: grant_lane, rising: granted.rising};
      arbiter_offset <= {~granted.position[17], granted.position[16:0]};
      arbiter_term <= coefficients[grant_lane][granted.bank][STEPS];
      assert ((item_ready & (item_ready - 1'b1)) == '0);
    end
  end

  assign stage_valid[0] = arbiter_valid;
  assign stage_tag[0] = arbiter_tag;
  assign stage_offset[0] = arbiter_offset;
  assign stage_term[0] = arbiter_term;

  // Horner steps for c2, c1 and c0
  for (genvar step = 0; step < STEPS; step++) begin : g_step
    logic [17:0] coefficient;
    logic [35:0] partial_sum;
    logic [35:0] partial_carry;
    logic        product_valid;
    tag_t        product_tag;
    logic [35:0] product_sum;
    logic [35:0] product_carry;
    logic [17:0] product_coefficient;
    logic [18:0] sum;
    logic        result_valid;
    tag_t        result_tag;

    assign coefficient = coefficients[stage_tag[step].camera][stage_tag[step].bank][STEPS-1-step];

    // Partial products and compression
    edg_cal_product u_product (
      .multiplicand(stage_term[step]),
      .multiplier(stage_offset[step]),
      .sum(partial_sum),
      .carry(partial_carry)
    );

    always_ff @(posedge pipeline_clk or negedge rst_n) begin
      if (!rst_n) begin
        product_valid <= 1'b0;
        product_tag <= '0;
        product_sum <= '0;
        product_carry <= '0;
        product_coefficient <= '0;
      end else begin
        product_valid <= stage_valid[step];
        product_tag <= stage_tag[step];
        product_sum <= partial_sum;
        product_carry <= partial_carry;
        product_coefficient <= coefficient;
      end
    end

    // Final add and coefficient, with the rounding term already in the rows
    assign sum = 19'((product_sum + product_carry + {product_coefficient[17], product_coefficient, 17'b0}) >> 17);

    always_ff @(posedge pipeline_clk or negedge rst_n) begin
      if (!rst_n) begin
        result_valid <= 1'b0;
        result_tag <= '0;
      end else begin
        result_valid <= product_valid;
        result_tag <= product_tag;
      end
    end

    assign product_busy[step] = product_valid;
    assign stage_valid[step+1] = result_valid;
    assign stage_tag[step+1] = result_tag;

    // The last step leaves its saturation to the output register
    if (step < STEPS - 1) begin : g_next
      logic [17:0] product_offset;
      logic [17:0] result_offset;
      logic [17:0] result_term;

      always_ff @(posedge pipeline_clk or negedge rst_n) begin
        if (!rst_n) begin
          product_offset <= '0;
          result_offset <= '0;
          result_term <= '0;
        end else begin
          product_offset <= stage_offset[step];
          result_offset <= product_offset;
          result_term <= saturate(sum);
        end
      end

      assign stage_offset[step+1] = result_offset;
      assign stage_term[step+1] = result_term;
    end else begin : g_last
      always_ff @(posedge pipeline_clk or negedge rst_n) begin
        if (!rst_n) begin
          final_sum <= '0;
        end else begin
          final_sum <= sum;
        end
      end
    end
  end

  // Output register
  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_item <= '0;
    end else begin
      out_valid <= stage_valid[STEPS];
      out_item.token <= stage_tag[STEPS].token;
      out_item.bank <= stage_tag[STEPS].bank;
      out_item.camera <= stage_tag[STEPS].camera;
      out_item.rising <= stage_tag[STEPS].rising;
      out_item.position <= saturate(final_sum);
    end
  end

endmodule
