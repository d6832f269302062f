// APB3 slave on pclk and its half of the register crossing.
// A transfer is held in the bundle registers and handed to the core with a four-phase request and acknowledge.
// It ends when the acknowledge comes back, or with an error and without a request while the core is in reset.
// After our own reset no transfer starts until the acknowledge of a cut handshake has fallen.
module edg_apb (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        core_active,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] paddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        cross_request,
  output logic [9:0]  cross_address,
  output logic        cross_write,
  output logic [31:0] cross_write_data,
  input  logic        cross_acknowledge,
  input  logic [31:0] cross_read_data,
  input  logic        cross_error
);

  // Acknowledge from the core
  logic acknowledge;

  sync_2ff u_acknowledge_sync (
    .clk(pclk),
    .rst_n(rst_n),
    .async_in(cross_acknowledge),
    .sync_out(acknowledge)
  );

  // core_active falls asynchronously with rst_n, so exactly one flop samples it.
  // The extra cycle also lets an acknowledge that was already in the synchronizer
  // reach us before we give up on the core.
  logic core_seen;

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      core_seen <= 1'b0;
    end else begin
      core_seen <= core_active;
    end
  end

  // The acknowledge synchronizer and core_seen read zero for up to two cycles after our
  // reset, so no transfer starts before they have sampled their inputs.
  logic [1:0] settle;
  logic       settled;

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= 2'b00;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  assign settled = settle[1];

  // Transfer control
  logic idle;
  logic start;
  logic launch;
  logic refuse;
  logic finish;
  logic abort;
  logic transfer_end;

  assign idle = !cross_request && !pready;
  assign start = psel && idle && settled;
  assign launch = start && core_seen && !acknowledge;
  assign refuse = start && !core_seen;
  assign finish = cross_request && acknowledge;
  assign abort = cross_request && !acknowledge && !core_seen;
  assign transfer_end = psel && penable && pready;

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      cross_request <= 1'b0;
    end else if (launch) begin
      cross_request <= 1'b1;
    end else if (finish || abort) begin
      cross_request <= 1'b0;
    end
  end

  // Bundle, held without reset for the core to read
  always_ff @(posedge pclk) begin
    if (launch) begin
      cross_address <= paddr[11:2];
      cross_write <= pwrite;
      cross_write_data <= pwdata;
    end
  end

  // Response registers
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
    end else if (transfer_end) begin
      pready <= 1'b0;
      pslverr <= 1'b0;
    end else if (finish) begin
      pready <= 1'b1;
      pslverr <= cross_error;
      prdata <= cross_read_data;
    end else if (refuse || abort) begin
      pready <= 1'b1;
      pslverr <= 1'b1;
      prdata <= '0;
    end
  end

endmodule
