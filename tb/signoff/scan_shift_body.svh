// Scan shift passes

// Included in a bench module that declares CHAINS, shift_clock, scan_en, scan_in and scan_out.
// Bit t of a pattern goes into scan_in before rising edge t, and a chain of L flops shows it on
// scan_out before edge t + L, inverted when L is odd, since every SDFH stage inverts.

localparam int MAX_SHIFT = 16384;
localparam int TAIL = 256;

int expected_length [CHAINS];
bit pattern [CHAINS][MAX_SHIFT];
bit observed [CHAINS][MAX_SHIFT];
int shift_cycles = 0;
int failures = 0;
int passes = 0;
int unsigned random_state = 32'h2545_F491;

function automatic int unsigned next_random();
  random_state ^= random_state << 13;
  random_state ^= random_state >> 17;
  random_state ^= random_state << 5;
  return random_state;
endfunction

// Read the expected lengths and size the passes to the longest chain
task automatic read_lengths();
  int longest;
  longest = 0;
  for (int c = 0; c < CHAINS; c++) begin
    if (!$value$plusargs($sformatf("length%0d=%%d", c), expected_length[c])) begin
      $display("SCAN ERROR: no +length%0d given", c);
      $finish;
    end
    if (expected_length[c] > longest)
      longest = expected_length[c];
  end
  shift_cycles = longest + TAIL;
  if (shift_cycles > MAX_SHIFT) begin
    $display("SCAN ERROR: a chain of %0d flops is longer than the bench's %0d", longest, MAX_SHIFT - TAIL);
    $finish;
  end
endtask

function automatic string polarity_name(bit inverted);
  string name;
  name = inverted ? "inverted" : "not inverted";
  return name;
endfunction

// Find the delay at which the output repeats the pattern, or -1
function automatic int find_delay(int c, output bit inverted);
  for (int delay = 0; delay + 64 <= shift_cycles; delay++) begin
    for (int polarity = 0; polarity < 2; polarity++) begin
      bit same;
      same = 1'b1;
      for (int t = delay; t < shift_cycles && same; t++)
        if (observed[c][t] != (pattern[c][t - delay] ^ polarity[0]))
          same = 1'b0;
      if (same) begin
        inverted = polarity[0];
        return delay;
      end
    end
  end
  inverted = 1'b0;
  return -1;
endfunction

// Shift a random pattern through every chain at once and check each chain's length and bits
task automatic shift_pass(string name);
  passes++;
  for (int c = 0; c < CHAINS; c++)
    for (int t = 0; t < shift_cycles; t++)
      pattern[c][t] = next_random() % 2 == 1;
  $display("SCAN pass '%s': shifting %0d cycles through %0d chains", name, shift_cycles, CHAINS);

  for (int t = 0; t < shift_cycles; t++) begin
    @(negedge shift_clock);
    for (int c = 0; c < CHAINS; c++) begin
      observed[c][t] = scan_out[c];
      scan_in[c] = pattern[c][t];
    end
    if (t > 0 && t % 2000 == 0)
      $display("SCAN pass '%s': %0d of %0d cycles", name, t, shift_cycles);
  end

  for (int c = 0; c < CHAINS; c++) begin
    int length;
    int wrong;
    int first_wrong;
    bit inverted;
    length = expected_length[c];
    wrong = 0;
    first_wrong = -1;
    for (int t = length; t < shift_cycles; t++)
      if (observed[c][t] != (pattern[c][t - length] ^ length[0])) begin
        wrong++;
        if (first_wrong < 0)
          first_wrong = t;
      end
    if (wrong == 0) begin
      $display("SCAN chain %0d: %0d flops, %0d bits through, %s, ok", c, length, shift_cycles - length,
               polarity_name(length[0]));
    end else begin
      int delay;
      failures++;
      delay = find_delay(c, inverted);
      if (delay >= 0)
        $display("SCAN chain %0d: MISS, the pattern comes out after %0d flops, %s, expected %0d", c, delay,
                 polarity_name(inverted), length);
      else
        $display("SCAN chain %0d: MISS, %0d of %0d bits wrong from cycle %0d, and no length repeats the pattern",
                 c, wrong, shift_cycles - length, first_wrong);
    end
  end
endtask

// Shift with the given chains clamped: their scan_out must stay 0 throughout
task automatic clamped_pass(string name, logic [CHAINS-1:0] clamped);
  int ones [CHAINS];
  passes++;
  $display("SCAN pass '%s': shifting %0d cycles, chains %b must read 0", name, shift_cycles, clamped);
  for (int c = 0; c < CHAINS; c++)
    ones[c] = 0;
  for (int t = 0; t < shift_cycles; t++) begin
    @(negedge shift_clock);
    for (int c = 0; c < CHAINS; c++) begin
      if (clamped[c] && scan_out[c] !== 1'b0)
        ones[c]++;
      scan_in[c] = next_random() % 2 == 1;
    end
  end
  for (int c = 0; c < CHAINS; c++)
    if (clamped[c]) begin
      if (ones[c] == 0) begin
        $display("SCAN chain %0d: held at 0 by its clamp, ok", c);
      end else begin
        failures++;
        $display("SCAN chain %0d: MISS, %0d of %0d bits not 0 behind a closed clamp", c, ones[c], shift_cycles);
      end
    end
endtask

task automatic finish_passes();
  if (failures == 0)
    $display("SCAN RESULT pass %0d passes", passes);
  else
    $display("SCAN RESULT fail %0d chain misses in %0d passes", failures, passes);
  $finish;
endtask
