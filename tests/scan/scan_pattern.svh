// Shift pattern and chain comparison

// Send 0011 in a phase of the chain's own for the longest chain's length, then
// zeros with a single one whose place differs from chain to chain
function automatic logic pattern_bit(int chain, int cycle);
  if (cycle < LONGEST) begin
    return logic'(((cycle + chain) >> 1) & 1);
  end
  return logic'(cycle == LONGEST + 1 + 2 * chain);
endfunction

// Delay at which a chain's output repeats its input, or -1
function automatic int measured_length(int chain);
  for (int delay = 0; delay < SHIFTS - 2 * CHAINS - 8; delay++) begin
    bit fits = 1'b1;
    for (int cycle = delay; cycle < SHIFTS && fits; cycle++) begin
      if (seen[cycle][SCAN_OUT[chain]] !== (sent[cycle - delay][chain] ^ INVERTED[chain])) begin
        fits = 1'b0;
      end
    end
    if (fits) begin
      return delay;
    end
  end
  return -1;
endfunction

// Compare a chain's output with its input delayed by the traced length
function automatic int compare_chain(int chain);
  int errors = 0;
  int first = -1;
  int measured;
  for (int cycle = LENGTH[chain]; cycle < SHIFTS; cycle++) begin
    if (seen[cycle][SCAN_OUT[chain]] !== (sent[cycle - LENGTH[chain]][chain] ^ INVERTED[chain])) begin
      if (first < 0) begin
        first = cycle;
      end
      errors++;
    end
  end
  if (errors == 0) begin
    $display("  chain %0d to scan out %0d, %0d flops in %0d cycles, %0d bits compared, match",
             chain, SCAN_OUT[chain], FLOPS[chain], LENGTH[chain], SHIFTS - LENGTH[chain]);
    return 0;
  end
  measured = measured_length(chain);
  $display("  chain %0d to scan out %0d, %0d flops in %0d cycles, %0d of %0d bits differ, first at shift %0d (seen %b), %s",
           chain, SCAN_OUT[chain], FLOPS[chain], LENGTH[chain], errors, SHIFTS - LENGTH[chain], first,
           seen[first][SCAN_OUT[chain]],
           measured < 0 ? "no length fits" : $sformatf("it shifts in %0d cycles", measured));
  return 1;
endfunction
