// Scan shift through every chain of one level, from an unknown start
`timescale 1ns/1ps

module scan_shift_tb;
  import scan_table::*;

  localparam real SHIFT_HALF_NS = 5.0;

  logic             clk = 1'b0;
  logic             scan_en = 1'b1;
  logic [PORTS-1:0] scan_in = 'x;
  logic [PORTS-1:0] scan_out;

  scan_level level (.*);

  // The first rising edge comes before the first pattern bit, and shifts in
  // an unknown bit so that the measured length stays exact.
  always #(SHIFT_HALF_NS) clk = ~clk;

  // Each chain gets its own bit sequence, so that a chain one register short
  // or long, or one crossed with another, shows as mismatches.
  function automatic logic pattern(int chain, int index);
    int unsigned value;
    value = (index + 1) * 32'h9E37_79B1 ^ (chain + 1) * 32'h85EB_CA6B;
    value = value ^ (value >> 15);
    value = value * 32'h2C1B_3C6D;
    value = value ^ (value >> 12);
    return value[9];
  endfunction

  int longest;
  int first_known [CHAINS];
  int checked [CHAINS];
  int mismatches [CHAINS];

  // Output of the shift edge numbered edge_index, sampled before the next one
  task automatic sample(int edge_index);
    logic seen;
    logic expected;
    for (int c = 0; c < CHAINS; c++) begin
      seen = scan_out[CHAIN_OUT[c]];
      if (first_known[c] < 0 && !$isunknown(seen))
        first_known[c] = edge_index;
      if (edge_index >= CHAIN_LENGTH[c] - 1) begin
        expected = pattern(c, edge_index - CHAIN_LENGTH[c] + 1) ^ logic'(CHAIN_INVERTS[c]);
        checked[c]++;
        if (seen !== expected)
          mismatches[c]++;
      end
    end
  endtask

  initial begin
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      first_known[c] = -1;
      checked[c] = 0;
      mismatches[c] = 0;
      if (CHAIN_LENGTH[c] > longest)
        longest = CHAIN_LENGTH[c];
    end

    for (int k = 0; k < longest + PATTERN_BITS; k++) begin
      @(negedge clk);
      if (k > 0)
        sample(k - 1);
      for (int c = 0; c < CHAINS; c++)
        scan_in[CHAIN_IN[c]] = pattern(c, k);
    end
    @(negedge clk);
    sample(longest + PATTERN_BITS - 1);

    // The registers start unknown, so the first known output gives the length.
    for (int c = 0; c < CHAINS; c++) begin
      $display("CHAIN scan_in[%0d] to scan_out[%0d]: length %0d, measured %0d, %s, %0d of %0d bits wrong %s",
               CHAIN_IN[c], CHAIN_OUT[c], CHAIN_LENGTH[c], first_known[c] + 1,
               CHAIN_INVERTS[c] ? "inverting" : "not inverting", mismatches[c], checked[c],
               first_known[c] + 1 == CHAIN_LENGTH[c] && mismatches[c] == 0 && checked[c] > 0 ? "ok" : "FAIL");
    end
    $finish;
  end

endmodule
