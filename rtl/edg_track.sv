// Shadow tracking and record assembly, shared by the three cameras.
// Calibrated edges of each camera are paired into shadows, and each shadow claims the nearest unclaimed
// track of the previous line that lies within the gate. At a line's token the lost tracks free their slots,
// the unmatched shadows take the free slots in pixel order, and the whole record leaves in one cycle.
// The pipeline is pair, distance, then claim or record, and it takes one item every clock without a stall.
module edg_track
  import edg_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic                          in_valid,
  input  cal_item_t                     in_item,

  input  line_info_t [LANES-1:0]        line_info,
  output logic [LANES-1:0]              line_done,
  input  settings_t [LANES-1:0][1:0]    settings,
  input  logic [LANES-1:0]              active_enable,
  input  logic [LANES-1:0][1:0]         lines_in_flight,
  output logic [LANES-1:0][3:0]         shadow_overflow_count,

  output logic                          record_valid,
  output logic [1:0]                    record_camera,
  output logic [RECORD_BEATS*64-1:0]    record_data
);

  localparam int KEPT_BITS = $clog2(STRANDS + 1);
  localparam int RANK_BITS = $clog2(STRANDS);

  // Pairing
  logic [LANES-1:0]        pending_valid;
  logic [LANES-1:0][17:0]  pending_position;
  logic [17:0]             falling_position;
  logic                    close_shadow;
  logic [18:0]             shadow_width;
  logic [17:0]             shadow_centre;

  assign falling_position = pending_position[in_item.camera];
  assign close_shadow = in_valid && !in_item.token && in_item.rising && pending_valid[in_item.camera];
  assign shadow_width = {in_item.position[17], in_item.position} - {falling_position[17], falling_position};
  assign shadow_centre = 18'(({in_item.position[17], in_item.position} + {falling_position[17], falling_position}) >> 1);

  for (genvar camera = 0; camera < LANES; camera++) begin : g_pending
    logic        selected;
    logic        valid_q;
    logic [17:0] position_q;

    assign selected = in_valid && in_item.camera == camera;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
      end else if (selected) begin
        valid_q <= !in_item.token && !in_item.rising;
      end
    end

    // Position clock gate, for the power report's idle registers
    logic position_clk;

    clock_gate u_position_gate (
      .clk(clk),
      .reset_n(rst_n),
      .enable(selected && !in_item.token && !in_item.rising),
      .test_enable(scan_en),
      .gated_clk(position_clk)
    );

    always_ff @(posedge position_clk or negedge rst_n) begin
      if (!rst_n) begin
        position_q <= '0;
      end else begin
        position_q <= in_item.position;
      end
    end

    assign pending_valid[camera] = valid_q;
    assign pending_position[camera] = position_q;
  end

  logic        pair_shadow;
  logic        pair_token;
  logic [1:0]  pair_camera;
  logic        pair_bank;
  logic [18:0] pair_width;
  logic [17:0] pair_centre;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_shadow <= 1'b0;
      pair_token <= 1'b0;
      pair_camera <= '0;
      pair_bank <= 1'b0;
    end else begin
      pair_shadow <= close_shadow;
      pair_token <= in_valid && in_item.token;
      pair_camera <= in_item.camera;
      pair_bank <= in_item.bank;
    end
  end

  // Shadow clock gates
  // The power report shows the shadow's width, centre and distances holding through the workload on a running
  // clock. They are read only with pair_shadow or match_shadow, so each stage loads only with its shadow.
  logic pair_clk;

  clock_gate u_pair_gate (
    .clk(clk),
    .reset_n(rst_n),
    .enable(close_shadow),
    .test_enable(scan_en),
    .gated_clk(pair_clk)
  );

  always_ff @(posedge pair_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_width <= '0;
      pair_centre <= '0;
    end else begin
      pair_width <= shadow_width;
      pair_centre <= shadow_centre;
    end
  end

  // Distance to each track
  logic [LANES-1:0][STRANDS-1:0]       track_valid;
  logic [LANES-1:0][STRANDS-1:0][17:0] track_centre;
  logic [17:0]                         gate;
  logic [STRANDS-1:0][17:0]            distance;
  logic [STRANDS-1:0]                  near;

  assign gate = settings[pair_camera][pair_bank].gate;

  always_comb begin
    for (int slot = 0; slot < STRANDS; slot++) begin
      logic [18:0] ahead;
      logic [17:0] behind;
      ahead = {pair_centre[17], pair_centre} - {track_centre[pair_camera][slot][17], track_centre[pair_camera][slot]};
      behind = track_centre[pair_camera][slot] - pair_centre;
      distance[slot] = ahead[18] ? behind : ahead[17:0];
      near[slot] = track_valid[pair_camera][slot] && distance[slot] <= gate;
    end
  end

  logic                     match_shadow;
  logic                     match_token;
  logic [1:0]               match_camera;
  logic [18:0]              match_width;
  logic [17:0]              match_centre;
  logic [STRANDS-1:0][17:0] match_distance;
  logic [STRANDS-1:0]       match_near;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match_shadow <= 1'b0;
      match_token <= 1'b0;
      match_camera <= '0;
    end else begin
      match_shadow <= pair_shadow;
      match_token <= pair_token;
      match_camera <= pair_camera;
    end
  end

  logic match_clk;

  clock_gate u_match_gate (
    .clk(clk),
    .reset_n(rst_n),
    .enable(pair_shadow),
    .test_enable(scan_en),
    .gated_clk(match_clk)
  );

  always_ff @(posedge match_clk or negedge rst_n) begin
    if (!rst_n) begin
      match_width <= '0;
      match_centre <= '0;
      match_distance <= '0;
      match_near <= '0;
    end else begin
      match_width <= pair_width;
      match_centre <= pair_centre;
      match_distance <= distance;
      match_near <= near;
    end
  end

  // Nearest unclaimed track, lowest slot on a tie
  logic [LANES-1:0][STRANDS-1:0]       claimed;
  logic [STRANDS-1:0]                  candidate;
  logic [STRANDS-1:0][STRANDS-1:0]     no_farther;
  logic [STRANDS-1:0]                  best;
  logic                                matched;

  assign candidate = match_near & ~claimed[match_camera];

  always_comb begin
    for (int slot = 0; slot < STRANDS; slot++) begin
      for (int other = 0; other < STRANDS; other++) begin
        no_farther[slot][other] = match_distance[slot] <= match_distance[other];
      end
    end

    for (int slot = 0; slot < STRANDS; slot++) begin
      best[slot] = candidate[slot];
      for (int other = 0; other < STRANDS; other++) begin
        if (other < slot && candidate[other] && no_farther[other][slot]) begin
          best[slot] = 1'b0;
        end
        if (other > slot && candidate[other] && !no_farther[slot][other]) begin
          best[slot] = 1'b0;
        end
      end
    end
  end

  assign matched = |best;

  // Line end: free slots, new tracks and the record fields
  logic [LANES-1:0][STRANDS-1:0][18:0] claimed_width;
  logic [LANES-1:0][STRANDS-1:0][17:0] claimed_centre;
  logic [LANES-1:0][STRANDS-1:0][18:0] unmatched_width;
  logic [LANES-1:0][STRANDS-1:0][17:0] unmatched_centre;
  logic [LANES-1:0][KEPT_BITS-1:0]     unmatched_kept;
  logic [LANES-1:0][3:0]               unmatched_total;
  logic [LANES-1:0][3:0]               shadow_count;

  line_info_t                          info;
  logic [STRANDS-1:0]                  line_claimed;
  logic [STRANDS-1:0]                  line_tracks;
  logic [STRANDS-1:0]                  lost;
  logic [STRANDS-1:0]                  taken;
  logic [STRANDS-1:0][RANK_BITS-1:0]   rank;
  logic [KEPT_BITS-1:0]                taken_count;
  logic [3:0]                          overflow_count;
  logic [STRANDS-1:0][1:0]             slot_state;
  logic [STRANDS-1:0][18:0]            slot_width;
  logic [STRANDS-1:0][17:0]            slot_centre;

  assign info = line_info[match_camera];
  assign line_claimed = claimed[match_camera];
  assign line_tracks = track_valid[match_camera];
  assign lost = line_tracks & ~line_claimed;

  always_comb begin
    taken_count = '0;
    for (int slot = 0; slot < STRANDS; slot++) begin
      rank[slot] = RANK_BITS'(taken_count);
      taken[slot] = !line_claimed[slot] && taken_count < unmatched_kept[match_camera];
      taken_count = taken_count + KEPT_BITS'(taken[slot]);
    end
  end

  assign overflow_count = info.line_error ? 4'd0 : unmatched_total[match_camera] - 4'(taken_count);

  always_comb begin
    for (int slot = 0; slot < STRANDS; slot++) begin
      if (info.line_error) begin
        slot_state[slot] = SLOT_EMPTY;
        slot_width[slot] = '0;
        slot_centre[slot] = '0;
      end else if (line_claimed[slot]) begin
        slot_state[slot] = SLOT_CONTINUED;
        slot_width[slot] = claimed_width[match_camera][slot];
        slot_centre[slot] = claimed_centre[match_camera][slot];
      end else if (taken[slot]) begin
        slot_state[slot] = SLOT_NEW;
        slot_width[slot] = unmatched_width[match_camera][rank[slot]];
        slot_centre[slot] = unmatched_centre[match_camera][rank[slot]];
      end else if (lost[slot]) begin
        slot_state[slot] = SLOT_LOST;
        slot_width[slot] = '0;
        slot_centre[slot] = track_centre[match_camera][slot];
      end else begin
        slot_state[slot] = SLOT_EMPTY;
        slot_width[slot] = '0;
        slot_centre[slot] = '0;
      end
    end
  end

  // Tracking tables, one clock gate per camera
  for (genvar camera = 0; camera < LANES; camera++) begin : g_table
    logic                     selected;
    logic                     clear;
    logic                     table_enable;
    logic                     table_clk;
    logic [STRANDS-1:0]       valid_q;
    logic [STRANDS-1:0][17:0] centre_q;
    logic [STRANDS-1:0]       claimed_q;
    logic [STRANDS-1:0][18:0] claimed_width_q;
    logic [STRANDS-1:0][17:0] claimed_centre_q;
    logic [STRANDS-1:0][18:0] unmatched_width_q;
    logic [STRANDS-1:0][17:0] unmatched_centre_q;
    logic [KEPT_BITS-1:0]     unmatched_kept_q;
    logic [3:0]               unmatched_total_q;
    logic [3:0]               shadow_count_q;

    assign selected = match_camera == camera;
    assign clear = !active_enable[camera] && lines_in_flight[camera] == 2'd0;
    assign table_enable = ((match_shadow || match_token) && selected) || (clear && |valid_q);

    clock_gate u_table_gate (
      .clk(clk),
      .reset_n(rst_n),
      .enable(table_enable),
      .test_enable(scan_en),
      .gated_clk(table_clk)
    );

    always_ff @(posedge table_clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_q <= '0;
        centre_q <= '0;
        claimed_q <= '0;
        claimed_width_q <= '0;
        claimed_centre_q <= '0;
        unmatched_width_q <= '0;
        unmatched_centre_q <= '0;
        unmatched_kept_q <= '0;
        unmatched_total_q <= '0;
        shadow_count_q <= '0;
      end else if (match_token && selected) begin
        if (!info.line_error) begin
          for (int slot = 0; slot < STRANDS; slot++) begin
            valid_q[slot] <= claimed_q[slot] || taken[slot];
            centre_q[slot] <= slot_centre[slot];
          end
        end
        claimed_q <= '0;
        unmatched_kept_q <= '0;
        unmatched_total_q <= '0;
        shadow_count_q <= '0;
      end else if (match_shadow && selected) begin
        for (int slot = 0; slot < STRANDS; slot++) begin
          if (best[slot]) begin
            claimed_q[slot] <= 1'b1;
            claimed_width_q[slot] <= match_width;
            claimed_centre_q[slot] <= match_centre;
          end
        end
        if (!matched && unmatched_kept_q < KEPT_BITS'(STRANDS)) begin
          unmatched_width_q[RANK_BITS'(unmatched_kept_q)] <= match_width;
          unmatched_centre_q[RANK_BITS'(unmatched_kept_q)] <= match_centre;
          unmatched_kept_q <= unmatched_kept_q + 1'b1;
        end
        if (!matched) begin
          unmatched_total_q <= unmatched_total_q + 1'b1;
        end
        shadow_count_q <= shadow_count_q + 1'b1;
        assert (shadow_count_q != 4'hF);
      end else if (clear) begin
        valid_q <= '0;
      end
    end

    assign track_valid[camera] = valid_q;
    assign track_centre[camera] = centre_q;
    assign claimed[camera] = claimed_q;
    assign claimed_width[camera] = claimed_width_q;
    assign claimed_centre[camera] = claimed_centre_q;
    assign unmatched_width[camera] = unmatched_width_q;
    assign unmatched_centre[camera] = unmatched_centre_q;
    assign unmatched_kept[camera] = unmatched_kept_q;
    assign unmatched_total[camera] = unmatched_total_q;
    assign shadow_count[camera] = shadow_count_q;
  end

  // Record register
  logic                     record_clk;
  logic [15:0]              record_line_number;
  logic [11:0]              record_edge_count;
  logic [3:0]               record_shadow_count;
  logic [STRANDS-1:0]       record_lost;
  logic                     record_lines_dropped;
  logic                     record_edge_overflow;
  logic                     record_line_error;
  logic [3:0]               record_overflow_count;
  logic [STRANDS-1:0][1:0]  record_state;
  logic [STRANDS-1:0][18:0] record_width;
  logic [STRANDS-1:0][17:0] record_centre;

  clock_gate u_record_gate (
    .clk(clk),
    .reset_n(rst_n),
    .enable(match_token),
    .test_enable(scan_en),
    .gated_clk(record_clk)
  );

  always_ff @(posedge record_clk or negedge rst_n) begin
    if (!rst_n) begin
      record_camera <= '0;
      record_line_number <= '0;
      record_edge_count <= '0;
      record_shadow_count <= '0;
      record_lost <= '0;
      record_lines_dropped <= 1'b0;
      record_edge_overflow <= 1'b0;
      record_line_error <= 1'b0;
      record_overflow_count <= '0;
      record_state <= '0;
      record_width <= '0;
      record_centre <= '0;
    end else begin
      record_camera <= match_camera;
      record_line_number <= info.line_number;
      record_edge_count <= info.edge_count;
      record_shadow_count <= info.line_error ? 4'd0 : shadow_count[match_camera];
      record_lost <= info.line_error ? '0 : lost;
      record_lines_dropped <= info.lines_dropped;
      record_edge_overflow <= info.edge_overflow;
      record_line_error <= info.line_error;
      record_overflow_count <= overflow_count;
      record_state <= slot_state;
      record_width <= slot_width;
      record_centre <= slot_centre;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
      line_done <= '0;
    end else begin
      record_valid <= match_token;
      for (int camera = 0; camera < LANES; camera++) begin
        line_done[camera] <= match_token && match_camera == 2'(camera);
      end

      // The lane pops its line facts in the cycle after line_done, so a second token of the same camera
      // must not reach the record stage in that cycle. The arbiter spaces a lane's tokens to keep this.
      if (match_token) begin
        assert (!line_done[match_camera]);
      end
      if (in_valid) begin
        assert (in_item.camera < 2'(LANES));
      end
    end
  end

  for (genvar camera = 0; camera < LANES; camera++) begin : g_overflow
    assign shadow_overflow_count[camera] = record_overflow_count;
  end

  // Record beats, header first
  always_comb begin
    record_data[63:0] = {
      HEADER_MARKER,
      record_camera,
      2'b00,
      4'(STRANDS),
      record_line_number,
      record_edge_count,
      record_shadow_count,
      8'(record_lost),
      3'b000,
      record_lines_dropped,
      1'b0,
      record_overflow_count != 4'd0,
      record_edge_overflow,
      record_line_error
    };
    for (int slot = 0; slot < STRANDS; slot++) begin
      record_data[64*(slot+1) +: 64] = {
        SLOT_KIND,
        record_camera,
        3'(slot),
        record_state[slot],
        16'b0,
        record_width[slot],
        record_centre[slot]
      };
    end
  end

endmodule
