// Unit testbench of the peak stage: pushed edges, tokens, banks and edge counts against a model of each line
module peak_tb;
  import edg_pkg::*;

  localparam int GRADIENT_MAX = 12285;

  // Gradient patterns of a line
  localparam int FLAT = 0;
  localparam int NOISE = 1;
  localparam int ALTERNATING = 2;
  localparam int PEAKS = 3;

  typedef struct {
    int line;
    bit token;
    bit bank;
    int center;
    bit rising;
    int numerator;
    int denominator;
    int cycle;
  } entry_t;

  typedef struct {
    int line;
    int value;
    bit overflow;
    int cycle;
  } count_t;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             in_valid = 1'b0;
  logic             in_first = 1'b0;
  logic             in_end = 1'b0;
  logic             in_bank = 1'b0;
  logic             in_complete = 1'b0;
  logic [3:0][14:0] window = '0;
  logic [14:0]      threshold_bank0 = '0;
  logic [14:0]      threshold_bank1 = '0;
  logic [1:0]       push_edges;
  logic             push_token;
  logic             push_bank;
  logic [11:0]      first_center;
  logic             first_rising;
  logic [15:0]      first_numerator;
  logic [16:0]      first_denominator;
  logic [11:0]      second_center;
  logic             second_rising;
  logic [15:0]      second_numerator;
  logic [16:0]      second_denominator;
  logic             count_write;
  logic [11:0]      count_value;
  logic             count_overflow;

  always #5 clk = ~clk;

  edg_peak dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_first(in_first),
    .in_end(in_end),
    .in_bank(in_bank),
    .in_complete(in_complete),
    .window(window),
    .threshold_bank0(threshold_bank0),
    .threshold_bank1(threshold_bank1),
    .push_edges(push_edges),
    .push_token(push_token),
    .push_bank(push_bank),
    .first_center(first_center),
    .first_rising(first_rising),
    .first_numerator(first_numerator),
    .first_denominator(first_denominator),
    .second_center(second_center),
    .second_rising(second_rising),
    .second_numerator(second_numerator),
    .second_denominator(second_denominator),
    .count_write(count_write),
    .count_value(count_value),
    .count_overflow(count_overflow)
  );

  // Scoreboard in push order, each entry with the cycle in which it must be seen
  entry_t expected [$];
  count_t counts [$];
  int     cycle = 0;
  int     threshold_next [2] = '{-1, -1};
  int     line_number = 0;
  string  case_name = "reset";

  // The line being sent, g[n] at index n + 4, so that the first beat's window starts at index 0
  int gradient [];

  // The last token's push cycle and bank, for the one-cycle wait
  int last_token_cycle = -10;
  bit last_token_bank = 1'b0;

  // Statistics of a case
  int lines_sent = 0;
  int edges_pushed = 0;
  int lines_over = 0;
  int behind_edges = 0;
  int behind_token = 0;
  int behind_token_other_bank = 0;

  task automatic fail(string reason);
    $display("error: case %s, cycle %0d: %s", case_name, cycle, reason);
    $fatal(1);
  endtask

  function automatic string show_edge(int center, bit rising, int numerator, int denominator);
    return $sformatf("pixel %0d rising %b numerator %0d denominator %0d", center, rising, numerator, denominator);
  endfunction

  function automatic string show(entry_t entry);
    if (entry.token)
      return "token";
    return $sformatf("edge at pixel %0d", entry.center);
  endfunction

  // Model of the edge rules
  function automatic int g(int pixel);
    return gradient[pixel + 4];
  endfunction

  function automatic bit is_peak(int previous, int value, int following, int threshold);
    return value > 0 && value >= threshold && value > previous && value >= following;
  endfunction

  function automatic int threshold_of(bit bank);
    return bank ? int'(threshold_bank1) : int'(threshold_bank0);
  endfunction

  // Output check, in every cycle
  task automatic take(entry_t pushed);
    entry_t head;
    if (expected.size() == 0)
      fail($sformatf("%s pushed with nothing expected", pushed.token ? "token" :
                     show_edge(pushed.center, pushed.rising, pushed.numerator, pushed.denominator)));
    head = expected[0];
    if (pushed.token && !head.token)
      fail($sformatf("token pushed where line %0d's %s was expected in cycle %0d", head.line, show(head),
                     head.cycle));
    if (!pushed.token && head.token)
      fail($sformatf("%s pushed where line %0d's token was expected in cycle %0d",
                     show_edge(pushed.center, pushed.rising, pushed.numerator, pushed.denominator), head.line,
                     head.cycle));
    if (!head.token && (pushed.center != head.center || pushed.rising != head.rising ||
                        pushed.numerator != head.numerator || pushed.denominator != head.denominator))
      fail($sformatf("line %0d: edge pushed as %s, expected %s", head.line,
                     show_edge(pushed.center, pushed.rising, pushed.numerator, pushed.denominator),
                     show_edge(head.center, head.rising, head.numerator, head.denominator)));
    if (pushed.bank != head.bank)
      fail($sformatf("line %0d: %s pushed with bank %0d, expected bank %0d", head.line, show(head), pushed.bank,
                     head.bank));
    if (head.cycle != cycle)
      fail($sformatf("line %0d: %s pushed in cycle %0d, expected in cycle %0d", head.line, show(head), cycle,
                     head.cycle));
    void'(expected.pop_front());
    if (!head.token)
      edges_pushed++;
  endtask

  task automatic check_outputs();
    entry_t pushed;
    count_t head;
    if ($isunknown({push_edges, push_token, push_bank, count_write}))
      fail("push or count control unknown");
    if (push_edges == 2'd3)
      fail("push_edges is 3");
    if (int'(push_edges) + int'(push_token) > 2)
      fail("three entries pushed in one cycle");

    // Edges in pixel order, then the token
    pushed = '{default: 0};
    pushed.bank = push_bank;
    if (push_edges != 2'd0) begin
      pushed.center = int'(first_center);
      pushed.rising = first_rising;
      pushed.numerator = int'($signed(first_numerator));
      pushed.denominator = int'($signed(first_denominator));
      take(pushed);
    end
    if (push_edges == 2'd2) begin
      pushed.center = int'(second_center);
      pushed.rising = second_rising;
      pushed.numerator = int'($signed(second_numerator));
      pushed.denominator = int'($signed(second_denominator));
      take(pushed);
    end
    if (push_token) begin
      pushed = '{default: 0};
      pushed.token = 1'b1;
      pushed.bank = push_bank;
      take(pushed);
    end
    if (expected.size() != 0 && expected[0].cycle <= cycle)
      fail($sformatf("line %0d: %s not pushed in cycle %0d", expected[0].line, show(expected[0]),
                     expected[0].cycle));

    // Edge count
    if (count_write) begin
      if (counts.size() == 0)
        fail($sformatf("count %0d written with no line ended", count_value));
      head = counts.pop_front();
      if (head.cycle != cycle)
        fail($sformatf("line %0d: count written in cycle %0d, expected in cycle %0d", head.line, cycle, head.cycle));
      if (int'(count_value) != head.value || count_overflow != head.overflow)
        fail($sformatf("line %0d: count %0d overflow %b, expected %0d overflow %b", head.line, count_value,
                       count_overflow, head.value, head.overflow));
    end
    if (counts.size() != 0 && counts[0].cycle <= cycle)
      fail($sformatf("line %0d: no count written in cycle %0d", counts[0].line, counts[0].cycle));
  endtask

  // Outputs are read at the rising edge, before it updates them, so a beat's pushes are seen two cycles on
  always @(posedge clk)
    if (rst_n)
      check_outputs();

  // Inputs change at the falling edge, and the threshold of a bank that no line uses can change with them
  task automatic step();
    @(negedge clk);
    cycle++;
    if (threshold_next[0] >= 0)
      threshold_bank0 = 15'(threshold_next[0]);
    if (threshold_next[1] >= 0)
      threshold_bank1 = 15'(threshold_next[1]);
    threshold_next = '{-1, -1};
  endtask

  // Between beats the lane holds first and end low, and the other inputs are not looked at.
  task automatic idle(int cycles);
    repeat (cycles) begin
      step();
      in_valid = 1'b0;
      in_first = 1'b0;
      in_end = 1'b0;
      in_bank = 1'($urandom);
      in_complete = 1'($urandom);
      window = 60'({$urandom, $urandom});
    end
  endtask

  task automatic drain();
    idle(5);
    if (expected.size() != 0 || counts.size() != 0)
      fail($sformatf("%0d entries and %0d counts never pushed", expected.size(), counts.size()));
    $display("case %s: %0d lines, %0d edges pushed, %0d lines over %0d edges, %0d tokens waited behind two edges, %0d %s",
             case_name, lines_sent, edges_pushed, lines_over, EDGES_PER_LINE, behind_edges, behind_token,
             $sformatf("behind a token (%0d on the other bank)", behind_token_other_bank));
  endtask

  task automatic clear_statistics();
    lines_sent = 0;
    edges_pushed = 0;
    lines_over = 0;
    behind_edges = 0;
    behind_token = 0;
    behind_token_other_bank = 0;
  endtask

  // Gradient of a line
  function automatic int pick(int low, int high);
    return low + int'($urandom_range(high - low));
  endfunction

  function automatic int sign();
    return $urandom_range(1) == 0 ? 1 : -1;
  endfunction

  // The values below pixel 2 and above pixel L - 3 reach only windows that are not complete.
  task automatic make_gradient(int pixels, int threshold, int kind);
    int level;
    int amplitude;
    int polarity;
    int pulses;
    int position;
    int width;
    int height;
    level = threshold > 0 ? threshold : 1;
    gradient = new[pixels + 4];
    foreach (gradient[index])
      gradient[index] = int'($signed(15'($urandom)));
    if (kind == ALTERNATING && level > GRADIENT_MAX)
      kind = NOISE;
    polarity = sign();
    for (int n = 2; n <= pixels - 3; n++) begin
      case (kind)
        FLAT: begin
          amplitude = threshold > GRADIENT_MAX ? GRADIENT_MAX : (threshold > 0 ? threshold - 1 : 0);
          gradient[n + 4] = pick(-amplitude, amplitude);
        end
        NOISE: gradient[n + 4] = pick(-GRADIENT_MAX, GRADIENT_MAX);
        ALTERNATING: begin
          gradient[n + 4] = polarity * pick(level, GRADIENT_MAX);
          polarity = -polarity;
        end
        default: gradient[n + 4] = 0;
      endcase
    end

    // Plateaus and spikes just under, at and over the threshold
    if (kind == PEAKS && pixels >= 5) begin
      pulses = pick(1, 2 + pixels / 16);
      repeat (pulses) begin
        position = pick(2, pixels - 3);
        width = pick(1, 3);
        case ($urandom_range(3))
          0: height = level - 1;
          1: height = level;
          default: height = level > GRADIENT_MAX ? GRADIENT_MAX : pick(level, GRADIENT_MAX);
        endcase
        if (height > GRADIENT_MAX)
          height = GRADIENT_MAX;
        height = height * sign();
        for (int n = position; n < position + width && n <= pixels - 3; n++)
          gradient[n + 4] = height;
      end
    end
  endtask

  // Two edges of opposite sign on the last beat's two candidates, L - 5 and L - 4
  task automatic force_end_pair(int pixels, int threshold);
    int height;
    if (threshold > GRADIENT_MAX || pixels < 8)
      return;
    height = sign() * pick(threshold > 0 ? threshold : 1, GRADIENT_MAX);
    gradient[pixels - 6 + 4] = 0;
    gradient[pixels - 5 + 4] = height;
    gradient[pixels - 4 + 4] = -height;
    gradient[pixels - 3 + 4] = 0;
  endtask

  // One line on the bank given, with gaps inside it now and then
  task automatic send_line(int beats, bit bank, bit gaps);
    int     threshold;
    int     line_edges;
    int     kept;
    int     pixel;
    bit     delayed;
    entry_t entry;
    count_t count;
    line_number++;
    lines_sent++;
    line_edges = 0;
    for (int beat = 0; beat < beats; beat++) begin
      if (gaps && beat > 0 && $urandom_range(15) == 0)
        idle(pick(1, 3));
      step();
      threshold = threshold_of(bank);
      in_valid = 1'b1;
      in_first = beat == 0;
      in_end = beat == beats - 1;
      in_bank = bank;
      in_complete = beat >= 3;
      for (int i = 0; i < 4; i++)
        window[i] = 15'(g(2 * beat - 4 + i));

      // Candidates at 2b - 3 and 2b - 2, from the fourth beat of the line
      kept = 0;
      for (int k = 0; k < 2 && beat >= 3; k++) begin
        pixel = 2 * beat - 3 + k;
        entry = '{default: 0};
        entry.line = line_number;
        entry.bank = bank;
        entry.center = pixel;
        entry.numerator = g(pixel + 1) - g(pixel - 1);
        entry.denominator = 2 * g(pixel) - g(pixel - 1) - g(pixel + 1);
        entry.cycle = cycle + 2;
        if (is_peak(g(pixel - 1), g(pixel), g(pixel + 1), threshold))
          entry.rising = 1'b1;
        else if (!is_peak(-g(pixel - 1), -g(pixel), -g(pixel + 1), threshold))
          continue;
        if (line_edges < EDGES_PER_LINE) begin
          expected.push_back(entry);
          kept++;
        end
        line_edges++;
      end

      // The token waits a cycle behind two edges of its own line or behind the previous line's waiting token.
      if (beat == beats - 1) begin
        delayed = kept == 2 || last_token_cycle == cycle + 2;
        if (kept == 2)
          behind_edges++;
        else if (delayed) begin
          behind_token++;
          if (last_token_bank != bank)
            behind_token_other_bank++;
        end
        count.line = line_number;
        count.value = line_edges;
        count.overflow = line_edges > EDGES_PER_LINE;
        count.cycle = cycle + 2;
        counts.push_back(count);
        if (count.overflow)
          lines_over++;
        entry = '{default: 0};
        entry.line = line_number;
        entry.token = 1'b1;
        entry.bank = bank;
        entry.cycle = cycle + 2 + int'(delayed);
        expected.push_back(entry);
        last_token_cycle = entry.cycle;
        last_token_bank = bank;
      end
    end
  endtask

  // A line that ends with two kept edges
  task automatic pair_line(int beats, bit bank, int kind);
    make_gradient(2 * beats, threshold_of(bank), kind);
    force_end_pair(2 * beats, threshold_of(bank));
    send_line(beats, bank, 1'b0);
  endtask

  task automatic short_line(bit bank);
    make_gradient(2, threshold_of(bank), NOISE);
    send_line(1, bank, 1'b0);
  endtask

  function automatic logic [14:0] random_threshold();
    case ($urandom_range(7))
      0: return '0;
      1, 2, 3: return 15'($urandom_range(3000, 1));
      4, 5: return 15'($urandom_range(GRADIENT_MAX, 3001));
      6: return 15'($urandom_range(40, 1));
      default: return 15'($urandom_range(32767, GRADIENT_MAX + 1));
    endcase
  endfunction

  function automatic int random_beats();
    int draw;
    draw = int'($urandom_range(99));
    if (draw < 30)
      return 1;
    if (draw < 40)
      return pick(2, 3);
    if (draw < 85)
      return pick(4, 24);
    if (draw < 98)
      return pick(25, 200);
    return LINE_BEATS;
  endfunction

  function automatic bit selected(string cases, byte name);
    foreach (cases[index])
      if (cases[index] == name)
        return 1'b1;
    return 1'b0;
  endfunction

  string cases;
  int    seed;
  int    lines;
  int    beats;
  int    kind;
  bit    bank;
  bit    pair;

  initial begin
    if (!$value$plusargs("cases=%s", cases))
      cases = "abc";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("lines=%d", lines))
      lines = 4000;
    void'($urandom(seed));

    repeat (3)
      @(negedge clk);
    rst_n = 1'b1;

    // a: two kept edges on a line's last beat, then one-beat lines at once on alternating banks
    if (selected(cases, "a")) begin
      case_name = "a";
      clear_statistics();
      threshold_bank0 = 15'd100;
      threshold_bank1 = 15'd2000;
      pair_line(6, 1'b0, FLAT);
      short_line(1'b1);
      short_line(1'b0);
      short_line(1'b1);
      idle(3);
      pair_line(4, 1'b1, PEAKS);
      short_line(1'b0);
      idle(1);
      short_line(1'b1);
      short_line(1'b0);
      drain();
      if (behind_edges != 2 || behind_token != 4 || behind_token_other_bank != 4)
        fail("the lines did not give two tokens behind edges and four behind a token on the other bank");
    end

    // b: seeded random lines of random lengths, patterns, banks, thresholds and gaps
    // An apply at a line's first beat moves the line to the other bank, so any line can change bank, and the
    // bank that no line uses can get a new threshold at any line start.
    if (selected(cases, "b")) begin
      case_name = "b";
      clear_statistics();
      threshold_bank0 = random_threshold();
      threshold_bank1 = random_threshold();
      bank = 1'b0;
      while (lines_sent < lines) begin
        if ($urandom_range(1) == 0)
          bank = !bank;
        if ($urandom_range(15) == 0)
          threshold_next[!bank] = int'(random_threshold());
        beats = random_beats();
        pair = beats >= 4 && $urandom_range(2) == 0;
        kind = pair ? ($urandom_range(1) == 0 ? FLAT : PEAKS) : int'($urandom_range(3));
        make_gradient(2 * beats, threshold_of(bank), kind);
        if (pair)
          force_end_pair(2 * beats, threshold_of(bank));
        send_line(beats, bank, 1'b1);

        // A run of one-beat lines at once
        if (pair && $urandom_range(1) == 0) begin
          repeat (pick(1, 4)) begin
            if ($urandom_range(1) == 0)
              bank = !bank;
            short_line(bank);
          end
        end

        if ($urandom_range(99) >= 55)
          idle(pick(1, 4));
      end
      drain();
      if (behind_edges == 0 || behind_token_other_bank == 0 || lines_over == 0)
        fail("stimulus without a token behind two edges, behind a token on the other bank, or over the limit");
    end

    // c: full lines, with every pixel an edge, with noise, and with edges at the first and last pixels
    if (selected(cases, "c")) begin
      case_name = "c";
      clear_statistics();
      threshold_bank0 = 15'd700;
      threshold_bank1 = 15'd1;
      make_gradient(LINE_PIXELS, threshold_of(1'b1), ALTERNATING);
      send_line(LINE_BEATS, 1'b1, 1'b0);
      make_gradient(LINE_PIXELS, threshold_of(1'b0), NOISE);
      send_line(LINE_BEATS, 1'b0, 1'b1);
      make_gradient(LINE_PIXELS, threshold_of(1'b0), FLAT);
      gradient[2 + 4] = 0;
      gradient[3 + 4] = -GRADIENT_MAX;
      gradient[4 + 4] = 0;
      force_end_pair(LINE_PIXELS, threshold_of(1'b0));
      send_line(LINE_BEATS, 1'b0, 1'b0);
      short_line(1'b1);
      short_line(1'b0);
      drain();
      if (lines_over != 2 || behind_edges != 1 || behind_token_other_bank != 2)
        fail("the full lines did not give two lines over the limit and two tokens behind a token on the other bank");
    end

    $display("all cases passed, seed %0d", seed);
    $finish;
  end

endmodule
