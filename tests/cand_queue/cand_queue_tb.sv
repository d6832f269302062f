// Unit testbench of the candidate queue: order, contents and capacity at the design depth
module cand_queue_tb;
  import edg_pkg::*;

  localparam int DEPTH = EDGES_PER_LINE + 2;

  typedef struct packed {
    logic        token;
    logic        bank;
    logic [11:0] center;
    logic        rising;
    logic [15:0] numerator;
    logic [16:0] denominator;
  } candidate_t;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic [1:0] push_edges = '0;
  logic       push_token = 1'b0;
  logic       push_bank = 1'b0;
  candidate_t first = '0;
  candidate_t second = '0;
  candidate_t head;
  logic       head_valid;

  always #5 clk = ~clk;

  edg_cand_queue dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .push_edges(push_edges),
    .push_token(push_token),
    .push_bank(push_bank),
    .first_center(first.center),
    .first_rising(first.rising),
    .first_numerator(first.numerator),
    .first_denominator(first.denominator),
    .second_center(second.center),
    .second_rising(second.rising),
    .second_numerator(second.numerator),
    .second_denominator(second.denominator),
    .head_valid(head_valid),
    .head_token(head.token),
    .head_bank(head.bank),
    .head_center(head.center),
    .head_rising(head.rising),
    .head_numerator(head.numerator),
    .head_denominator(head.denominator)
  );

  // Scoreboard in push order
  candidate_t expected [$];
  int         serial = 0;
  int         pushed = 0;
  int         popped = 0;
  int         cycle = 0;
  int         deepest = 0;
  int         full_cycles = 0;
  string      case_name = "reset";

  function automatic string show(candidate_t entry);
    return $sformatf("token %b bank %b center %h rising %b numerator %h denominator %h", entry.token, entry.bank,
                     entry.center, entry.rising, entry.numerator, entry.denominator);
  endfunction

  task automatic fail(string reason);
    $display("error: case %s, cycle %0d: %s", case_name, cycle, reason);
    $fatal(1);
  endtask

  // Every edge carries its own serial number in the numerator, so no two edges are alike.
  function automatic candidate_t new_edge(logic bank);
    candidate_t entry;
    serial++;
    entry.token = 1'b0;
    entry.bank = bank;
    entry.center = 12'($urandom);
    entry.rising = 1'($urandom);
    entry.numerator = 16'(serial);
    entry.denominator = 17'($urandom);
    return entry;
  endfunction

  // The fit takes the head in every cycle that it is valid
  task automatic take_head();
    if (expected.size() != 0 && head_valid !== 1'b1)
      fail($sformatf("head not valid with %0d entries queued", expected.size()));
    if (head_valid === 1'b1) begin
      if (expected.size() == 0)
        fail($sformatf("head valid with nothing queued (%s)", show(head)));
      if (head !== expected[0])
        fail($sformatf("entry %0d came out as %s, expected %s", popped, show(head), show(expected[0])));
      void'(expected.pop_front());
      popped++;
    end
  endtask

  // Push order within a cycle is the first edge, the second edge, then the token
  task automatic push(int edges, logic token);
    candidate_t token_entry;
    if (edges + int'(token) > 2)
      fail("stimulus: three entries in one cycle");
    if (expected.size() + edges + int'(token) > DEPTH)
      fail("stimulus: more than DEPTH entries queued");
    push_bank = 1'($urandom);
    first = new_edge(push_bank);
    second = new_edge(push_bank);
    push_edges = 2'(edges);
    push_token = token;
    if (edges > 0)
      expected.push_back(first);
    if (edges > 1)
      expected.push_back(second);
    if (token) begin
      token_entry = '0;
      token_entry.token = 1'b1;
      token_entry.bank = push_bank;
      expected.push_back(token_entry);
    end
    pushed += edges + int'(token);
    if (expected.size() > deepest)
      deepest = expected.size();
    if (expected.size() == DEPTH)
      full_cycles++;
  endtask

  // Inputs change and outputs are read at the falling edge
  task automatic step(int edges, logic token);
    @(negedge clk);
    cycle++;
    take_head();
    push(edges, token);
  endtask

  task automatic drain();
    repeat (DEPTH + 2)
      step(0, 1'b0);
    if (expected.size() != 0 || popped != pushed)
      fail($sformatf("%0d entries pushed, %0d came out", pushed, popped));
    $display("case %s: %0d entries in and out, at most %0d queued, %0d cycles full", case_name, pushed, deepest,
             full_cycles);
    pushed = 0;
    popped = 0;
    deepest = 0;
    full_cycles = 0;
  endtask

  function automatic bit selected(string cases, byte name);
    foreach (cases[index])
      if (cases[index] == name)
        return 1'b1;
    return 1'b0;
  endfunction

  string cases;
  int    seed;
  int    edges;
  logic  token;
  logic  burst;

  initial begin
    if (!$value$plusargs("cases=%s", cases))
      cases = "abc";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    repeat (3)
      @(negedge clk);
    rst_n = 1'b1;

    // a: one line's edges at two a cycle, then its token
    if (selected(cases, "a")) begin
      case_name = "a";
      repeat (EDGES_PER_LINE / 2)
        step(2, 1'b0);
      step(0, 1'b1);
      drain();
    end

    // b: seeded random traffic, bursts and gaps, never beyond DEPTH
    if (selected(cases, "b")) begin
      case_name = "b";
      burst = 1'b0;
      repeat (4000) begin
        if ($urandom_range(15) == 0)
          burst = !burst;
        if (burst) begin
          edges = $urandom_range(3) == 0 ? 1 : 2;
          token = $urandom_range(7) == 0;
        end else begin
          edges = $urandom_range(3) == 0 ? $urandom_range(2) : 0;
          token = $urandom_range(15) == 0;
        end
        @(negedge clk);
        cycle++;
        take_head();
        while (edges + int'(token) > 2 || expected.size() + edges + int'(token) > DEPTH) begin
          if (edges > 0)
            edges--;
          else
            token = 1'b0;
        end
        push(edges, token);
      end
      drain();
    end

    // c: deepest burst the design depth takes
    // From empty the fit reads nothing in the first cycle, so n cycles of double pushes leave
    // 2n - (n - 1) = n + 1 entries, and the queue holds DEPTH (10, five a bank) after DEPTH - 1 = 9 cycles.
    // We then hold it full with one push a cycle, because a bank that frees its head late overflows
    // only when it is pushed while full, and a drain straight after the burst would not show it.
    if (selected(cases, "c")) begin
      case_name = "c";
      repeat (DEPTH - 1)
        step(2, 1'b0);
      if (expected.size() != DEPTH)
        fail($sformatf("burst left %0d entries queued, expected %0d", expected.size(), DEPTH));
      repeat (3)
        step(1, 1'b0);
      step(0, 1'b1);
      drain();
    end

    $display("all cases passed, seed %0d", seed);
    $finish;
  end

endmodule
