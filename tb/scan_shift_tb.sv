// =============================================================================
// scan_shift_tb.sv : shift patterns through every scan chain
// =============================================================================
`timescale 1ps/1ps

module scan_shift_tb;

  parameter integer CHAINS     = 12;
  parameter integer MAX_CYCLES = 32768;

  localparam integer PERIOD  = 10000;
  localparam integer PATTERN = 64;
  localparam integer SEARCH  = 64;

  reg               clock     = 1'b0;
  reg               resets_n  = 1'b1;
  reg               scan_en   = 1'b1;
  reg               test_mode = 1'b1;
  reg  [CHAINS-1:0] scan_in   = {CHAINS{1'b0}};
  wire [CHAINS-1:0] scan_out;

  scan_shift_dut #(.CHAINS(CHAINS)) dut (
    .clock     (clock),
    .resets_n  (resets_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #(PERIOD / 2) clock = ~clock;

  // ---------------------------------------------------------------------------
  // Patterns
  // ---------------------------------------------------------------------------
  // Alternating bits, a walking one in zeros and a walking zero in ones, then
  // alternating bits again. The single bits sit at a place of their own in
  // each chain, so a chain that picks up its neighbour's data fails too.
  function stimulus(input integer chain, input integer position);
    begin
      if (position < 16)
        stimulus = position[0];
      else if (position < 40)
        stimulus = (position == 20 + chain);
      else if (position < PATTERN)
        stimulus = (position != 44 + chain);
      else
        stimulus = position[0] ^ chain[0];
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Chain table
  // ---------------------------------------------------------------------------
  // Two words a chain: the number of flops, then 1 where scan_out carries
  // the inverse of scan_in.
  reg     [31:0] chain_table [0:2*CHAINS-1];
  reg            observed    [0:CHAINS*MAX_CYCLES-1];
  reg     [1023:0] table_file;
  integer        length      [0:CHAINS-1];
  integer        invert      [0:CHAINS-1];
  integer        cycles;
  integer        chain;
  integer        cycle;
  integer        failures;

  // ---------------------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------------------
  initial begin
    if (!$value$plusargs("chains=%s", table_file)) begin
      $display("scan_shift_tb: FAIL no +chains=FILE given");
      $finish;
    end
    for (chain = 0; chain < 2 * CHAINS; chain = chain + 1)
      chain_table[chain] = 32'hxxxxxxxx;
    $readmemh(table_file, chain_table);

    cycles = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      length[chain] = chain_table[2*chain];
      invert[chain] = chain_table[2*chain+1];
      if (^chain_table[2*chain] === 1'bx || ^chain_table[2*chain+1] === 1'bx || length[chain] < 1) begin
        $display("scan_shift_tb: FAIL chain %0d has no length in %0s", chain, table_file);
        $finish;
      end
      if (length[chain] + PATTERN + SEARCH > cycles)
        cycles = length[chain] + PATTERN + SEARCH;
    end
    if (cycles >= MAX_CYCLES) begin
      $display("scan_shift_tb: FAIL %0d cycles needed, MAX_CYCLES is %0d", cycles, MAX_CYCLES);
      $finish;
    end

    for (chain = 0; chain < CHAINS; chain = chain + 1)
      scan_in[chain] = stimulus(chain, 0);

    // Edge n leaves stream bit n - L at the end of an L-flop chain, so the
    // output is sampled and the next bit is applied at each falling edge.
    for (cycle = 1; cycle <= cycles; cycle = cycle + 1) begin
      @(posedge clock);
      @(negedge clock);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        observed[chain*MAX_CYCLES+cycle] = scan_out[chain];
        scan_in[chain] = stimulus(chain, cycle);
      end
    end

    failures = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      judge(chain);
    if (failures == 0)
      $display("scan_shift_tb: PASS %0d chains, %0d shift cycles at %0d ps", CHAINS, cycles, PERIOD);
    else
      $display("scan_shift_tb: FAIL %0d of %0d chains", failures, CHAINS);
    $finish;
  end

  // ---------------------------------------------------------------------------
  // Judgement
  // ---------------------------------------------------------------------------
  // Nonzero once a stream bit differs from scan_out at a delay and polarity.
  function integer misses(input integer chain, input integer delay, input integer polarity);
    integer n;
    reg     expected;
    reg     seen;
    begin
      misses = 0;
      for (n = delay; n <= cycles && misses == 0; n = n + 1) begin
        expected = stimulus(chain, n - delay) ^ polarity[0];
        seen     = observed[chain*MAX_CYCLES+n];
        if (seen !== expected)
          misses = misses + 1;
      end
    end
  endfunction

  task judge(input integer chain);
    integer n;
    integer unknown;
    integer delay;
    integer polarity;
    integer found_delay;
    integer found_polarity;
    begin
      unknown = 0;
      for (n = length[chain]; n <= cycles; n = n + 1)
        if (observed[chain*MAX_CYCLES+n] !== 1'b0 && observed[chain*MAX_CYCLES+n] !== 1'b1)
          unknown = unknown + 1;

      found_delay = -1;
      found_polarity = 0;
      for (delay = 1; delay <= cycles - PATTERN && found_delay < 0; delay = delay + 1)
        for (polarity = 0; polarity < 2; polarity = polarity + 1)
          if (found_delay < 0 && misses(chain, delay, polarity) == 0) begin
            found_delay = delay;
            found_polarity = polarity;
          end

      if (found_delay == length[chain] && found_polarity == invert[chain] && unknown == 0) begin
        $display("chain %2d  length %5d  %-8s  pass", chain, length[chain],
                 invert[chain] ? "inverts" : "true");
      end else begin
        failures = failures + 1;
        if (found_delay < 0)
          $display("chain %2d  length %5d  FAIL broken: no delay matches the pattern, %0d unknown bits",
                   chain, length[chain], unknown);
        else if (found_delay != length[chain])
          $display("chain %2d  length %5d  FAIL pattern appears after %0d shifts",
                   chain, length[chain], found_delay);
        else if (found_polarity != invert[chain])
          $display("chain %2d  length %5d  FAIL inverted: scan_out is the %0s of the expected data",
                   chain, length[chain], found_polarity ? "inverse" : "copy");
        else
          $display("chain %2d  length %5d  FAIL %0d unknown bits after the chain has filled",
                   chain, length[chain], unknown);
      end
    end
  endtask

endmodule
