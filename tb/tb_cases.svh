// Case files written by tests/cases/gen_cases.py

localparam logic [63:0] CASE_MAGIC = 64'h4B45_4447_4341_5345;
localparam int CASE_WORDS = 1 << 16;
localparam int MAX_EPOCHS = 8;
localparam int MAX_ALTERNATIVES = 4;
localparam int PLAN_DIRECTORY = 'h010;
localparam int ALTERNATIVE_COUNT = 'h040;
localparam int EXPECT_DIRECTORY = 'h080;
localparam int COUNTER_BASE = 'h100;
localparam int PARAMETER_BASE = 'h400;
localparam int LINE_WORDS = 1 << 16;
localparam int TABLE_WORDS = 16 * 1024;
localparam int SET_WORDS = 64 * 8;

logic [63:0] case_memory [CASE_WORDS];
logic [31:0] line_memory [LINE_WORDS];
logic [63:0] table_memory [TABLE_WORDS];
logic [31:0] set_memory [SET_WORDS];
logic case_loaded = 1'b0;

function automatic logic file_exists(string name);
  int handle;
  handle = $fopen(name, "r");
  if (handle == 0) return 1'b0;
  $fclose(handle);
  return 1'b1;
endfunction

task automatic load_file_checked(string name, output logic found);
  found = file_exists(name);
  if (!found) fail($sformatf("case file %s is missing; run tests/cases/gen_cases.py", name));
endtask

task automatic load_case(string name);
  logic found;
  string path;

  for (int i = 0; i < CASE_WORDS; i++) case_memory[i] = '0;
  for (int i = 0; i < LINE_WORDS; i++) line_memory[i] = '0;
  path = $sformatf("tests/cases/%s_s%0d.hex", name, STRANDS);
  load_file_checked(path, found);
  if (found) $readmemh(path, case_memory);
  load_file_checked("tests/cases/lines.hex", found);
  if (found) $readmemh("tests/cases/lines.hex", line_memory);
  load_file_checked("tests/cases/tables.hex", found);
  if (found) $readmemh("tests/cases/tables.hex", table_memory);
  load_file_checked("tests/cases/settings.hex", found);
  if (found) $readmemh("tests/cases/settings.hex", set_memory);

  if (case_memory[0] != CASE_MAGIC || case_memory[1] != 64'(STRANDS))
    fail($sformatf("%s does not hold a case for STRANDS = %0d", path, STRANDS));
  else
    case_loaded = 1'b1;
endtask

function automatic int parameter_of(int index);
  return int'(case_memory[PARAMETER_BASE + index][31:0]);
endfunction

// Plan of the lines a camera sends in an epoch
function automatic int plan_count(int epoch, int camera);
  return int'(case_memory[PLAN_DIRECTORY + 3 * epoch + camera][31:0]);
endfunction

function automatic logic [63:0] plan_word(int epoch, int camera, int index);
  return case_memory[int'(case_memory[PLAN_DIRECTORY + 3 * epoch + camera][63:32]) + index];
endfunction

function automatic int plan_pool(logic [63:0] word);
  return int'(word[7:0]);
endfunction

function automatic int plan_last(logic [63:0] word);
  return word[19:8] == 12'hFFF ? -1 : int'(word[19:8]);
endfunction

function automatic int plan_beats(logic [63:0] word);
  return int'(word[31:20]);
endfunction

function automatic int plan_set(logic [63:0] word);
  return int'(word[37:32]);
endfunction

function automatic logic plan_processed(logic [63:0] word);
  return word[42];
endfunction

function automatic int plan_repeat(logic [63:0] word);
  return int'(word[63:54]);
endfunction

function automatic int plan_blank(logic [63:0] word);
  return 16 * int'(word[53:48]);
endfunction

function automatic logic plan_good(logic [63:0] word);
  return word[45];
endfunction

function automatic logic plan_overflow(logic [63:0] word);
  return word[46];
endfunction

// Plan word of the line that got a line number
function automatic logic [63:0] plan_word_of_line(int epoch, int camera, int line_number);
  int number;
  logic [63:0] word;
  number = 0;
  for (int i = 0; i < plan_count(epoch, camera); i++) begin
    word = plan_word(epoch, camera, i);
    if (plan_processed(word)) begin
      if (line_number < number + plan_repeat(word)) return word;
      number += plan_repeat(word);
    end
  end
  return '0;
endfunction

// Line number that the plan gives a line, counting the processed lines before it
function automatic int plan_line_number(int epoch, int camera, int index);
  int number;
  logic [63:0] word;
  number = 0;
  for (int i = 0; i < index; i++) begin
    word = plan_word(epoch, camera, i);
    if (plan_processed(word)) number += plan_repeat(word);
  end
  return number;
endfunction

// Expected records
function automatic int alternative_count(int epoch, int camera);
  return int'(case_memory[ALTERNATIVE_COUNT + 3 * epoch + camera][3:0]);
endfunction

function automatic int entry_start(int epoch, int camera, int alternative);
  return int'(case_memory[EXPECT_DIRECTORY + (3 * epoch + camera) * MAX_ALTERNATIVES + alternative][63:32]);
endfunction

function automatic int entry_count(int epoch, int camera, int alternative);
  return int'(case_memory[EXPECT_DIRECTORY + (3 * epoch + camera) * MAX_ALTERNATIVES + alternative][31:0]);
endfunction

function automatic int model_counter(int epoch, int camera, int alternative, int which);
  return int'(case_memory[COUNTER_BASE + ((3 * epoch + camera) * MAX_ALTERNATIVES + alternative) * 8 + which][31:0]);
endfunction

// Address of the entry that covers a line number, or -1
function automatic int find_entry(int epoch, int camera, int alternative, int line_number);
  int address;
  int first;
  int count;
  address = entry_start(epoch, camera, alternative);
  for (int k = 0; k < entry_count(epoch, camera, alternative); k++) begin
    first = int'(case_memory[address][31:16]);
    count = int'(case_memory[address][15:0]);
    if (line_number >= first && line_number < first + count) return address;
    address += 1 + 1 + STRANDS;
  end
  return -1;
endfunction

// Highest line number that an alternative expects, plus one
function automatic int expected_lines(int epoch, int camera, int alternative);
  int address;
  int last;
  address = entry_start(epoch, camera, alternative);
  last = 0;
  for (int k = 0; k < entry_count(epoch, camera, alternative); k++) begin
    last = int'(case_memory[address][31:16]) + int'(case_memory[address][15:0]);
    address += 1 + 1 + STRANDS;
  end
  return last;
endfunction

// Settings sets
function automatic logic [31:0] set_value(int set, int which);
  return set_memory[8 * set + which];
endfunction

// Line pixels, rebuilt from level steps and seeded noise as the case generator makes them
int source_line [3];
int source_pixel [3];
int source_step [3];
int source_end [3];
int source_level [3];
int source_amplitude [3];
logic [31:0] source_noise [3];

function automatic void source_begin(int camera, int line);
  source_line[camera] = line;
  source_pixel[camera] = 0;
  source_noise[camera] = line_memory[4 * line];
  source_amplitude[camera] = int'(line_memory[4 * line + 1]);
  source_step[camera] = int'(line_memory[4 * line + 2]);
  source_end[camera] = source_step[camera] + int'(line_memory[4 * line + 3]);
  source_level[camera] = 0;
endfunction

function automatic logic [11:0] source_next(int camera);
  int value;
  if (source_pixel[camera] == 4096) source_begin(camera, source_line[camera]);
  while (source_step[camera] < source_end[camera] && int'(line_memory[source_step[camera]][11:0]) == source_pixel[camera]) begin
    source_level[camera] = int'(line_memory[source_step[camera]][27:16]);
    source_step[camera]++;
  end
  value = source_level[camera];
  if (source_amplitude[camera] != 0) begin
    source_noise[camera] = xorshift(source_noise[camera]);
    value += int'({8'd0, source_noise[camera][31:8]} % 32'(2 * source_amplitude[camera] + 1)) - source_amplitude[camera];
  end
  source_pixel[camera]++;
  if (value < 0) value = 0;
  if (value > 4095) value = 4095;
  return 12'(value);
endfunction
