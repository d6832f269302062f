// Reporting, random numbers, resets and waits

function automatic void fail(string text);
  errors++;
  if (errors <= 40) $display("ERROR at %0.3f ns: %s", $realtime, text);
  if (errors == 41) $display("ERROR further errors are counted, not printed");
endfunction

function automatic logic [31:0] xorshift(logic [31:0] state);
  logic [31:0] value;
  value = state;
  value = value ^ (value << 13);
  value = value ^ (value >> 17);
  value = value ^ (value << 5);
  return value;
endfunction

function automatic int random_below(int limit);
  random_state = xorshift(random_state);
  return int'(random_state[30:0] % 31'(limit));
endfunction

task automatic wait_cycles(int count);
  repeat (count) @(negedge clk);
endtask

task automatic wait_pclk(int count);
  repeat (count) @(negedge pclk);
endtask

// Reset bookkeeping, read by the monitors
int core_epoch = -1;
real rst_n_fell_at = 0.0;
real presetn_fell_at = 0.0;
int posedges_since_release = 0;

always @(posedge clk) begin
  if (!rst_n) posedges_since_release <= 0;
  else if (posedges_since_release < 1000) posedges_since_release <= posedges_since_release + 1;
end

// Keep reset edges clear of the clock edges, so which edge sees them first is never a tie.
task automatic clear_of_edges();
  #(0.37);
endtask

task automatic core_reset_on();
  clear_of_edges();
  rst_n = 1'b0;
  rst_n_fell_at = $realtime;
  record_cut();
  core_epoch++;
  scoreboard_epoch();
  for (int c = 0; c < 3; c++) camera_abort[c] = 1'b1;
endtask

task automatic core_reset_off();
  clear_of_edges();
  rst_n = 1'b1;
  for (int c = 0; c < 3; c++) camera_abort[c] = 1'b0;
endtask

task automatic apb_reset_on();
  clear_of_edges();
  presetn = 1'b0;
  presetn_fell_at = $realtime;
  apb_abort = 1'b1;
endtask

task automatic apb_reset_off();
  clear_of_edges();
  presetn = 1'b1;
  apb_abort = 1'b0;
endtask

// Both resets at the specified minimum of 200 ns
task automatic start_up();
  #(1.0);
  core_reset_on();
  apb_reset_on();
  #(200.0);
  apb_reset_off();
  core_reset_off();
  wait_cycles(8);
  monitors_on = 1'b1;
endtask
