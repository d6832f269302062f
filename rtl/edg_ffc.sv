// Flat-field correction of one tap.
// The tap's table word is read when a beat with index 0 mod 4 arrives, and the pixel waits in stages 1 to 3
// until the word register holds it. Stage 4 selects the field and subtracts the offset, stage 5 forms two
// half products of the gain, and stage 6 adds them, rounds and clamps to 0..4095.
module edg_ffc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        beat_valid,
  input  logic [10:0] beat_index,
  input  logic [11:0] pixel,
  output logic [11:0] corrected,

  input  logic        table_select,
  input  logic        table_write,
  input  logic [8:0]  table_address,
  input  logic [63:0] table_write_data,
  output logic [63:0] read_word
);

  // SRAM inputs from registers to leave room for hold repair
  // The address follows the beat count in every cycle and matters only with the enable. The write data
  // comes from the lane's table data register.
  logic        read_request;
  logic        sram_enable;
  logic        sram_write;
  logic [8:0]  sram_address;
  logic [63:0] sram_read_data;

  assign read_request = beat_valid & (beat_index[1:0] == 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_enable <= 1'b0;
    end else begin
      sram_enable <= table_select | read_request;
      assert (!(table_select && beat_valid));
    end
  end

  // The write select and address have no reset, so that only the enable decides whether the macro writes.
  // An rst_n assertion reaches registers at different times, and a cleared address bit under a live enable
  // would write the wrong word.
  always_ff @(posedge clk) begin
    sram_write <= table_select & table_write;
    sram_address <= table_select ? table_address : beat_index[10:2];
  end

  sram_512x64 u_table (
    .clk(clk),
    .scan_en(scan_en),
    .enable(sram_enable),
    .write(sram_write),
    .address(sram_address),
    .write_data(table_write_data),
    .read_data(sram_read_data)
  );

  // The macro holds A_DOUT between reads, so the word register loads in every cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_word <= '0;
    end else begin
      read_word <= sram_read_data;
    end
  end

  // Pixel waits for the table read, valid or not
  logic [11:0] pipe_s1_pixel;
  logic [1:0]  pipe_s1_field;
  logic [11:0] pipe_s2_pixel;
  logic [1:0]  pipe_s2_field;
  logic [11:0] pipe_s3_pixel;
  logic [1:0]  pipe_s3_field;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_s1_pixel <= '0;
      pipe_s1_field <= '0;
      pipe_s2_pixel <= '0;
      pipe_s2_field <= '0;
      pipe_s3_pixel <= '0;
      pipe_s3_field <= '0;
    end else begin
      pipe_s1_pixel <= pixel;
      pipe_s1_field <= beat_index[1:0];
      pipe_s2_pixel <= pipe_s1_pixel;
      pipe_s2_field <= pipe_s1_field;
      pipe_s3_pixel <= pipe_s2_pixel;
      pipe_s3_field <= pipe_s2_field;
    end
  end

  // Field select and offset
  logic [15:0]        field;
  logic [9:0]         gain;
  logic [5:0]         offset;
  logic signed [12:0] difference;
  logic signed [12:0] pipe_s4_difference;
  logic [9:0]         pipe_s4_gain;

  assign field = read_word[16 * pipe_s3_field +: 16];
  assign gain = field[15:6];
  assign offset = field[5:0];
  assign difference = $signed({1'b0, pipe_s3_pixel}) - $signed({7'b0, offset});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_s4_difference <= '0;
      pipe_s4_gain <= '0;
    end else begin
      pipe_s4_difference <= difference;
      pipe_s4_gain <= gain;
    end
  end

  // Gain multiply in two halves
  // The full 13x10 product does not fit one period at the slow corner, so the gain is split at bit 5. The low
  // half drops its five low bits here, because the rounding constant and the high half are multiples of 32
  // and those bits can never carry into the result.
  logic signed [17:0] low_product;
  logic signed [17:0] pipe_s5_high;
  logic signed [12:0] pipe_s5_low;

  assign low_product = pipe_s4_difference * $signed({1'b0, pipe_s4_gain[4:0]});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_s5_high <= '0;
      pipe_s5_low <= '0;
    end else begin
      pipe_s5_high <= pipe_s4_difference * $signed({1'b0, pipe_s4_gain[9:5]});
      pipe_s5_low <= 13'(low_product >>> 5);
    end
  end

  // Sum, round and clamp
  logic signed [17:0] sum;
  logic signed [13:0] rounded;
  logic [11:0]        pipe_s6_corrected;

  assign sum = pipe_s5_high + 18'(pipe_s5_low) + 18'sd8;
  assign rounded = 14'(sum >>> 4);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_s6_corrected <= '0;
    end else if (rounded < 14'sd0) begin
      pipe_s6_corrected <= '0;
    end else if (rounded > 14'sd4095) begin
      pipe_s6_corrected <= 12'd4095;
    end else begin
      pipe_s6_corrected <= rounded[11:0];
    end
  end

  assign corrected = pipe_s6_corrected;

endmodule
