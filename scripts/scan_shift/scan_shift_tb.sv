// Scan shift through every chain of the stitched netlist
`timescale 1ns/1ps
module scan_shift_tb;

  // Chain count, lengths (16 bits each), clocks and inversions, written by the runner
  `include "chains.svh"

  localparam real PERIOD = 40.0;

  // Both clocks at the shift period. pclk lags by half a period, so a flop on the
  // wrong clock moves its bit half a cycle and the chain reads one flop short.
  reg clk = 1'b0;
  reg pclk = 1'b0;

  initial forever #(PERIOD / 2) clk = ~clk;
  initial begin
    #(PERIOD / 2);
    forever #(PERIOD / 2) pclk = ~pclk;
  end

  reg  [8:0]  scan_in = 9'd0;
  wire [8:0]  scan_out;
  wire [63:0] rec_tdata;
  wire [31:0] apb_prdata;
  wire        cam0_ready;
  wire        cam1_ready;
  wire        cam2_ready;
  wire        rec_tvalid;
  wire        rec_tlast;
  wire        apb_pready;
  wire        apb_pslverr;

  // Shift mode: test_mode and scan_en high, resets inactive, functional inputs quiet
  kutno_edg dut (
    .clk(clk),
    .rst_n(1'b1),
    .pclk(pclk),
    .presetn(1'b1),
    .cam0_valid(1'b0),
    .cam0_data(24'd0),
    .cam0_last(1'b0),
    .cam0_ready(cam0_ready),
    .cam1_valid(1'b0),
    .cam1_data(24'd0),
    .cam1_last(1'b0),
    .cam1_ready(cam1_ready),
    .cam2_valid(1'b0),
    .cam2_data(24'd0),
    .cam2_last(1'b0),
    .cam2_ready(cam2_ready),
    .rec_tvalid(rec_tvalid),
    .rec_tdata(rec_tdata),
    .rec_tlast(rec_tlast),
    .rec_tready(1'b1),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'd0),
    .apb_pwdata(32'd0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Every chain is filled once and then read out over its whole length
  localparam int CYCLES = 2 * LONGEST + 64;

  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int checked [CHAINS];
  int first_error [CHAINS];
  bit done [CHAINS];

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    localparam int LENGTH = LENGTHS[16 * chain +: 16];
    wire shift_clock = ON_PCLK[chain] ? pclk : clk;
    reg [31:0] lfsr = 32'h1 + 32'h9e3779b9 * (chain + 1);
    bit pattern [CYCLES];

    // Each falling edge reads the bit that the last rising edge shifted out, then
    // drives the next one.
    initial begin
      mismatches[chain] = 0;
      unknowns[chain] = 0;
      checked[chain] = 0;
      first_error[chain] = -1;
      done[chain] = 1'b0;
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        @(negedge shift_clock);
        if (cycle >= LENGTH) begin
          logic expected;
          expected = pattern[cycle - LENGTH] ^ INVERTED[chain];
          checked[chain]++;
          if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1) begin
            unknowns[chain]++;
            if (first_error[chain] < 0)
              first_error[chain] = cycle;
          end else if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (first_error[chain] < 0)
              first_error[chain] = cycle;
          end
        end
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        pattern[cycle] = lfsr[0];
        scan_in[chain] = lfsr[0];
      end
      done[chain] = 1'b1;
    end
  end

  // Results
  initial begin
    int failed;
    int flops;
    int length;
    failed = 0;
    flops = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      wait (done[chain]);
    for (int chain = 0; chain < CHAINS; chain++) begin
      length = LENGTHS[16 * chain +: 16];
      flops += length;
      if (ON_PCLK[chain])
        $write("chain %0d on pclk", chain);
      else
        $write("chain %0d on clk", chain);
      $write(": length %0d, %0d bits checked, %0d mismatches, %0d unknown",
             length, checked[chain], mismatches[chain], unknowns[chain]);
      if (first_error[chain] >= 0)
        $write(", first at cycle %0d", first_error[chain]);
      $write("\n");
      if (mismatches[chain] != 0 || unknowns[chain] != 0 || checked[chain] < length)
        failed++;
    end
    if (failed == 0)
      $display("SCAN SHIFT PASS: %0d chains, %0d flops, %0d shift cycles", CHAINS, flops, CYCLES);
    else
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    $finish;
  end

endmodule
