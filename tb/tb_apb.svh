// APB master and register helpers

localparam logic [11:0] ID_ADDRESS = 12'h000;
localparam logic [11:0] PARAMS_ADDRESS = 12'h004;
localparam logic [11:0] STATUS_ADDRESS = 12'h008;
localparam logic [11:0] SELECT_ADDRESS = 12'h010;
localparam logic [11:0] WORD_ADDRESS = 12'h014;
localparam logic [11:0] DATA_LO_ADDRESS = 12'h018;
localparam logic [11:0] DATA_HI_ADDRESS = 12'h01C;

localparam int ENABLE_OFFSET = 'h00;
localparam int THRESHOLD_OFFSET = 'h04;
localparam int GATE_OFFSET = 'h08;
localparam int C0_OFFSET = 'h0C;
localparam int APPLY_OFFSET = 'h1C;
localparam int LINE_NUMBER_OFFSET = 'h20;
localparam int LINE_ERRORS_OFFSET = 'h24;
localparam int LINES_DROPPED_OFFSET = 'h28;
localparam int RECORDS_DROPPED_OFFSET = 'h2C;
localparam int EDGE_OVERFLOWS_OFFSET = 'h30;
localparam int SHADOW_OVERFLOWS_OFFSET = 'h34;

// Bits of each staged register, in set order (enable, threshold, gate, c0 to c3)
localparam logic [31:0] STAGED_MASK [7] = '{32'h1, 32'h7FFF, 32'h3FFFF, 32'h3FFFF, 32'h3FFFF, 32'h3FFFF, 32'h3FFFF};

function automatic logic [11:0] camera_address(int camera, int offset);
  return 12'(12'h100 + 12'h40 * camera + offset);
endfunction

logic apb_busy = 1'b0;
logic apb_abort = 1'b0;
real apb_idle_at = -1.0;
int apb_limit = 400;

// One transfer. Entered at any time, it starts at a falling edge of pclk and returns at the falling edge
// after the completing rising edge, where the next transfer can start at once. cut reports a transfer
// that presetn ended.
task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error, output logic cut);
  int waited;

  while (apb_busy) @(negedge pclk);
  apb_busy = 1'b1;
  if ($realtime != apb_idle_at) @(negedge pclk);
  cut = 1'b0;
  read_data = '0;
  error = 1'b0;

  apb_psel = 1'b1;
  apb_penable = 1'b0;
  apb_pwrite = write;
  apb_paddr = address;
  apb_pwdata = data;
  @(negedge pclk);
  apb_penable = 1'b1;

  waited = 0;
  while (!(apb_pready && presetn) && !apb_abort) begin
    @(negedge pclk);
    waited++;
    if (waited > apb_limit) begin
      fail($sformatf("APB %s of 0x%03h got no apb_pready in %0d pclk cycles", write ? "write" : "read", address, apb_limit));
      break;
    end
  end
  if (apb_abort) begin
    cut = 1'b1;
  end
  else begin
    read_data = apb_prdata;
    error = apb_pslverr;
    @(negedge pclk);
  end

  apb_psel = 1'b0;
  apb_penable = 1'b0;
  apb_idle_at = $realtime;
  apb_busy = 1'b0;
endtask

task automatic apb_write(input logic [11:0] address, input logic [31:0] data, output logic error);
  logic [31:0] unused;
  logic cut;
  apb_transfer(1'b1, address, data, unused, error, cut);
  if (cut) error = 1'b1;
endtask

task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
  logic cut;
  apb_transfer(1'b0, address, '0, data, error, cut);
  if (cut) error = 1'b1;
endtask

task automatic write_ok(logic [11:0] address, logic [31:0] data);
  logic error;
  apb_write(address, data, error);
  if (error) fail($sformatf("write of 0x%08h to 0x%03h ended with apb_pslverr", data, address));
endtask

task automatic write_refused(logic [11:0] address, logic [31:0] data, string why);
  logic error;
  apb_write(address, data, error);
  if (!error) fail($sformatf("write to 0x%03h (%s) ended without apb_pslverr", address, why));
endtask

task automatic read_ok(input logic [11:0] address, output logic [31:0] data);
  logic error;
  apb_read(address, data, error);
  if (error) fail($sformatf("read of 0x%03h ended with apb_pslverr", address));
endtask

task automatic read_refused(logic [11:0] address, string why);
  logic [31:0] data;
  logic error;
  apb_read(address, data, error);
  if (!error) fail($sformatf("read of 0x%03h (%s) ended without apb_pslverr", address, why));
endtask

task automatic read_expect(logic [11:0] address, logic [31:0] expected, string what);
  logic [31:0] data;
  logic error;
  apb_read(address, data, error);
  if (error) fail($sformatf("read of %s (0x%03h) ended with apb_pslverr", what, address));
  else if (data !== expected) fail($sformatf("%s (0x%03h) reads 0x%08h, expected 0x%08h", what, address, data, expected));
endtask

// Settings
int staged_set [3] = '{-1, -1, -1};

task automatic wait_apply_done(int camera, int limit_cycles);
  logic [31:0] data;
  longint start;
  start = cycle;
  forever begin
    read_ok(camera_address(camera, APPLY_OFFSET), data);
    if (data[0] == 1'b0) break;
    if (cycle - start > longint'(limit_cycles)) begin
      fail($sformatf("camera %0d: the apply is still pending after %0d cycles", camera, limit_cycles));
      break;
    end
  end
endtask

task automatic stage_set(int camera, int set);
  for (int k = 0; k < 7; k++)
    write_ok(camera_address(camera, 4 * k), set_value(set, k) & STAGED_MASK[k]);
  staged_set[camera] = set;
endtask

task automatic request_apply(int camera);
  write_ok(camera_address(camera, APPLY_OFFSET), 32'h1);
endtask

task automatic apply_set(int camera, int set);
  stage_set(camera, set);
  request_apply(camera);
endtask

task automatic apply_set_now(int camera, int set);
  apply_set(camera, set);
  wait_apply_done(camera, 200);
endtask

// Tables
task automatic select_table(int lane, int tap, int address);
  write_ok(SELECT_ADDRESS, 32'(lane) | 32'(tap) << 4);
  write_ok(WORD_ADDRESS, 32'(address));
endtask

task automatic write_table_words(int lane, int table_number, int tap, int first, int count);
  logic [63:0] word;
  select_table(lane, tap, first);
  for (int a = first; a < first + count; a++) begin
    word = table_memory[1024 * table_number + 512 * tap + (a % 512)];
    write_ok(DATA_LO_ADDRESS, word[31:0]);
    write_ok(DATA_HI_ADDRESS, word[63:32]);
  end
endtask

task automatic load_table(int lane, int table_number);
  for (int tap = 0; tap < 2; tap++) write_table_words(lane, table_number, tap, 0, 512);
endtask

task automatic check_table_words(int lane, int tap, int first, int count, int table_number);
  logic [31:0] low;
  logic [31:0] high;
  logic [63:0] word;
  select_table(lane, tap, first);
  for (int a = first; a < first + count; a++) begin
    word = table_memory[1024 * table_number + 512 * tap + (a % 512)];
    read_ok(DATA_LO_ADDRESS, low);
    read_ok(DATA_HI_ADDRESS, high);
    if ({high, low} !== word)
      fail($sformatf("table %0d.%0d word %0d reads 0x%016h, expected 0x%016h", lane, tap, a % 512, {high, low}, word));
  end
endtask

// Counters against the model, less what the lines dropped at the input would have counted
task automatic check_counters(int epoch, int camera, int alternative, logic drops_allowed);
  logic [31:0] value [6];
  int errors_sent;
  int overflows;
  for (int k = 0; k < 6; k++) read_ok(camera_address(camera, LINE_NUMBER_OFFSET + 4 * k), value[k]);
  errors_sent = model_counter(epoch, camera, alternative, 1);
  overflows = model_counter(epoch, camera, alternative, 4);
  if (value[0] != 32'(model_counter(epoch, camera, alternative, 0) & 32'hFFFF))
    fail($sformatf("camera %0d: LINE_NUMBER %0d, expected %0d", camera, value[0], model_counter(epoch, camera, alternative, 0)));
  if (value[2] + value[3] != 32'(record_gaps[camera]))
    fail($sformatf("camera %0d: LINES_DROPPED %0d and RECORDS_DROPPED %0d, but %0d line numbers are missing on the stream",
                   camera, value[2], value[3], record_gaps[camera]));
  if (!drops_allowed && (value[2] != 0 || value[3] != 0))
    fail($sformatf("camera %0d: LINES_DROPPED %0d, RECORDS_DROPPED %0d where none may be dropped", camera, value[2], value[3]));
  if (drops_unclear[camera]) begin
    if (value[1] > 32'(errors_sent) || value[4] > 32'(overflows))
      fail($sformatf("camera %0d: LINE_ERRORS %0d or EDGE_OVERFLOWS %0d over the %0d and %0d sent", camera, value[1], value[4], errors_sent, overflows));
  end
  else begin
    if (value[1] + value[2] != 32'(errors_sent + dropped_good[camera]) || value[2] < 32'(dropped_good[camera]))
      fail($sformatf("camera %0d: LINE_ERRORS %0d with LINES_DROPPED %0d, expected %0d line errors less those dropped",
                     camera, value[1], value[2], errors_sent));
    if (value[4] != 32'(overflows - dropped_overflow[camera]))
      fail($sformatf("camera %0d: EDGE_OVERFLOWS %0d, expected %0d", camera, value[4], overflows - dropped_overflow[camera]));
  end
  if (value[5] != 32'(model_counter(epoch, camera, alternative, 5)))
    fail($sformatf("camera %0d: SHADOW_OVERFLOWS %0d, expected %0d", camera, value[5], model_counter(epoch, camera, alternative, 5)));
endtask
