// Event counter that stops at its largest value
module edg_regs_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  increment,
  output logic [15:0] count
);

  // Event register
  // The events come from units across the block, so they are registered here and the counter takes each one a
  // cycle late. The gate below then opens on a local register.
  logic [3:0] step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
    end else begin
      step <= increment;
    end
  end

  // Counter clock gate
  // The power report shows the count holding through the workload on a running clock.
  logic count_clk;

  clock_gate u_gate (
    .clk(clk),
    .reset_n(rst_n),
    .enable(step != 4'd0),
    .test_enable(scan_en),
    .gated_clk(count_clk)
  );

  logic [16:0] sum;

  assign sum = {1'b0, count} + {13'd0, step};

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (sum[16]) begin
      count <= '1;
    end else begin
      count <= sum[15:0];
    end
  end

endmodule
