// Lowest set bit of a slot vector, as a balanced tree of 2:1 selects
module vfe_bank_first_set
  import vfe_pkg::*;
(
  input  logic [SLOTS-1:0] bits,
  output logic found,
  output logic [SLOT_W-1:0] index
);

  // Each level halves the nodes in place. Node n reads nodes 2n and 2n+1
  // before they are overwritten, so one array serves every level.
  logic [SLOTS-1:0] level_found;
  logic [SLOT_W-1:0] level_index [SLOTS];

  always_comb begin
    level_found = bits;
    for (int n = 0; n < SLOTS; n++) begin
      level_index[n] = '0;
    end
    for (int level = 0; level < SLOT_W; level++) begin
      for (int n = 0; n < (SLOTS >> (level + 1)); n++) begin
        if (level_found[2 * n]) begin
          level_index[n] = level_index[2 * n];
        end else begin
          level_index[n] = level_index[2 * n + 1] | (SLOT_W'(1) << level);
        end
        level_found[n] = level_found[2 * n] | level_found[2 * n + 1];
      end
    end
  end

  assign found = level_found[0];
  assign index = level_index[0];

endmodule
