// Four-state reset check: every control output must be 0 or 1 after reset
`timescale 1ns/1ps
module fourstate_tb;

  reg clk = 1'b0;
  reg pclk = 1'b0;
  reg rst_n;
  reg presetn;

  always #4.1665 clk = ~clk;
  always #10.0 pclk = ~pclk;

  // Every input is held known, except the resets when a run leaves them high
  reg [23:0] cam_data = 24'd0;
  reg rec_tready = 1'b1;

  wire cam0_ready;
  wire cam1_ready;
  wire cam2_ready;
  wire rec_tvalid;
  wire [63:0] rec_tdata;
  wire rec_tlast;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [8:0] scan_out;

  kutno_edg dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .cam0_valid(1'b0),
    .cam0_data(cam_data),
    .cam0_last(1'b0),
    .cam0_ready(cam0_ready),
    .cam1_valid(1'b0),
    .cam1_data(cam_data),
    .cam1_last(1'b0),
    .cam1_ready(cam1_ready),
    .cam2_valid(1'b0),
    .cam2_data(cam_data),
    .cam2_last(1'b0),
    .cam2_ready(cam2_ready),
    .rec_tvalid(rec_tvalid),
    .rec_tdata(rec_tdata),
    .rec_tlast(rec_tlast),
    .rec_tready(rec_tready),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'd0),
    .apb_pwdata(32'd0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(9'd0),
    .scan_out(scan_out)
  );

  wire [8:0] controls = {cam0_ready, cam1_ready, cam2_ready, rec_tvalid, rec_tlast, apb_pready, apb_pslverr, scan_out[0], ^scan_out};

  integer cycle;
  integer unknown;
  integer skip_reset;

  initial begin
    unknown = 0;
    skip_reset = $test$plusargs("skip_reset");
    rst_n = 1'b0;
    presetn = 1'b0;

    // Reset for 30 clk cycles, unless the run tests a missing reset
    if (skip_reset) begin
      rst_n = 1'b1;
      presetn = 1'b1;
    end
    // Controls must be known, and the ports closed, while the resets are held
    repeat (3) @(posedge clk);
    @(negedge clk);
    if (!skip_reset && controls[8:6] !== 3'b000 || !skip_reset && {rec_tvalid, apb_pready, apb_pslverr} !== 3'b000) begin
      unknown = unknown + 1;
      $display("control outputs during reset: %b", controls);
    end

    #200;
    rst_n = 1'b1;
    presetn = 1'b1;

    // Watch the controls for 100 clk cycles after the synchronizers release
    repeat (4) @(posedge clk);
    for (cycle = 0; cycle < 100; cycle = cycle + 1) begin
      @(negedge clk);
      if (^controls === 1'bx) begin
        unknown = unknown + 1;
        if (unknown <= 5)
          $display("unknown control output at cycle %0d: %b", cycle, controls);
      end
    end

    if (unknown == 0)
      $display("FOURSTATE PASS: no control output unknown in 100 cycles after reset");
    else
      $display("FOURSTATE FAIL: %0d cycles with an unknown control output", unknown);
    $finish;
  end

endmodule
