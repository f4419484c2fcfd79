// Pipelined signed division of a coordinate sum by its point count, quotient
// truncated toward zero. The magnitude goes through eight radix-4 stages of
// two quotient bits each, and the sign is put back at the end.
module vfe_bank_divider
  import vfe_pkg::*;
#(
  parameter int TAG_W = 10
)
(
  input  logic clk,
  input  logic rst,
  input  logic in_valid,
  input  logic [SUM_W-1:0] in_sum,
  input  logic [COUNT_W-1:0] in_count,
  input  logic [TAG_W-1:0] in_tag,
  output logic out_valid,
  output logic [COORD_W-1:0] out_quotient,
  output logic [TAG_W-1:0] out_tag,
  output logic busy
);

  // A tile has at most MAX_POINTS points of INT16 coordinates, so the
  // magnitude of a sum is below 2^27 and its top 11 bits are below the count.
  // That keeps every partial remainder within 11 bits.
  localparam int REM_W = 11;
  localparam int MAG_W = REM_W + COORD_W;
  localparam int STAGES = COORD_W / 2;
  localparam int TRIAL_W = REM_W + 3;

  logic stage_valid [STAGES + 1];
  logic [REM_W-1:0] stage_rem [STAGES + 1];
  logic [COORD_W-1:0] stage_bits [STAGES + 1];
  logic [COUNT_W-1:0] stage_count [STAGES + 1];
  logic [COUNT_W+1:0] stage_count3 [STAGES + 1];
  logic stage_negative [STAGES + 1];
  logic [TAG_W-1:0] stage_tag [STAGES + 1];

  // One radix-4 step: the partial remainder with two more dividend bits is
  // below four times the count, so comparing it with N, 2N and 3N in parallel
  // gives the next two quotient bits without a chain of two subtractions.
  function automatic logic [MAG_W-1:0] divide_step(
    input logic [REM_W-1:0] rem_in,
    input logic [COORD_W-1:0] bits_in,
    input logic [COUNT_W-1:0] count,
    input logic [COUNT_W+1:0] count3
  );
    logic [TRIAL_W-1:0] trial;
    logic [TRIAL_W-1:0] less1;
    logic [TRIAL_W-1:0] less2;
    logic [TRIAL_W-1:0] less3;
    logic [1:0] digit;
    logic [REM_W-1:0] rem;
    trial = {1'b0, rem_in, bits_in[COORD_W-1 -: 2]};
    less1 = trial - TRIAL_W'(count);
    less2 = trial - TRIAL_W'({count, 1'b0});
    less3 = trial - TRIAL_W'(count3);
    if (!less3[TRIAL_W-1]) begin
      digit = 2'd3;
      rem = less3[REM_W-1:0];
    end else if (!less2[TRIAL_W-1]) begin
      digit = 2'd2;
      rem = less2[REM_W-1:0];
    end else if (!less1[TRIAL_W-1]) begin
      digit = 2'd1;
      rem = less1[REM_W-1:0];
    end else begin
      digit = 2'd0;
      rem = trial[REM_W-1:0];
    end
    return {rem, bits_in[COORD_W-3:0], digit};
  endfunction

  // Magnitude, of which only the low MAG_W bits can be set
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SUM_W-1:0] magnitude;
  /* verilator lint_on UNUSEDSIGNAL */

  assign magnitude = in_sum[SUM_W-1] ? -in_sum : in_sum;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid[0] <= 1'b0;
      stage_rem[0] <= '0;
      stage_bits[0] <= '0;
      stage_count[0] <= '0;
      stage_count3[0] <= '0;
      stage_negative[0] <= 1'b0;
      stage_tag[0] <= '0;
    end else begin
      stage_valid[0] <= in_valid;
      if (in_valid) begin
        stage_rem[0] <= magnitude[COORD_W +: REM_W];
        stage_bits[0] <= magnitude[COORD_W-1:0];
        stage_count[0] <= in_count;
        stage_count3[0] <= {2'b0, in_count} + {1'b0, in_count, 1'b0};
        stage_negative[0] <= in_sum[SUM_W-1];
        stage_tag[0] <= in_tag;
      end
    end
  end

  // Quotient steps
  for (genvar s = 1; s <= STAGES; s++) begin : g_stage
    logic [MAG_W-1:0] stepped;

    assign stepped = divide_step(stage_rem[s-1], stage_bits[s-1], stage_count[s-1], stage_count3[s-1]);

    always_ff @(posedge clk) begin
      if (rst) begin
        stage_valid[s] <= 1'b0;
        stage_rem[s] <= '0;
        stage_bits[s] <= '0;
        stage_count[s] <= '0;
        stage_count3[s] <= '0;
        stage_negative[s] <= 1'b0;
        stage_tag[s] <= '0;
      end else begin
        stage_valid[s] <= stage_valid[s-1];
        if (stage_valid[s-1]) begin
          stage_rem[s] <= stepped[COORD_W +: REM_W];
          stage_bits[s] <= stepped[COORD_W-1:0];
          stage_count[s] <= stage_count[s-1];
          stage_count3[s] <= stage_count3[s-1];
          stage_negative[s] <= stage_negative[s-1];
          stage_tag[s] <= stage_tag[s-1];
        end
      end
    end
  end

  // Sign
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_quotient <= '0;
      out_tag <= '0;
    end else begin
      out_valid <= stage_valid[STAGES];
      if (stage_valid[STAGES]) begin
        out_quotient <= stage_negative[STAGES] ? -stage_bits[STAGES] : stage_bits[STAGES];
        out_tag <= stage_tag[STAGES];
      end
    end
  end

  always_comb begin
    busy = out_valid;
    for (int s = 0; s <= STAGES; s++) begin
      busy = busy | stage_valid[s];
    end
  end

endmodule
