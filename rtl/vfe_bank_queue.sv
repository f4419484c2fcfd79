// Request queue of the bank, head always in entry 0
module vfe_bank_queue
  import vfe_pkg::*;
#(
  parameter int WIDTH = 100
)
(
  input  logic clk,
  input  logic rst,
  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  input  logic pop,
  output logic head_valid,
  output logic [WIDTH-1:0] head_data
);

  localparam int LEVEL_W = $clog2(BANK_QUEUE_DEPTH + 1);

  logic [WIDTH-1:0] entry [BANK_QUEUE_DEPTH];
  logic [LEVEL_W-1:0] count;
  logic [LEVEL_W-1:0] write_index;

  // The crossbar holds one credit per entry, so a push never finds the queue full
  assign write_index = count - LEVEL_W'(pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      for (int i = 0; i < BANK_QUEUE_DEPTH; i++) begin
        entry[i] <= '0;
      end
    end else begin
      for (int i = 0; i < BANK_QUEUE_DEPTH; i++) begin
        if (push && write_index == LEVEL_W'(i)) begin
          entry[i] <= push_data;
        end else if (pop && i < BANK_QUEUE_DEPTH - 1) begin
          entry[i] <= entry[(i + 1) % BANK_QUEUE_DEPTH];
        end
      end
      count <= count + LEVEL_W'(push) - LEVEL_W'(pop);
    end
  end

  assign head_valid = count != '0;
  assign head_data = entry[0];

endmodule
