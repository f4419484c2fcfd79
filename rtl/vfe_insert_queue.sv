// Insert queue. Quantized points wait here in order and leave one per cycle
// as INSERT requests to their bank's crossbar slice. A request needs a credit
// of its bank and a free place in the response buffer, which is reserved
// until the response has been written to the point store. After an abort the
// queue is emptied without sending anything.
module vfe_insert_queue
  import vfe_pkg::*;
#(
  parameter int DEPTH = 8,
  parameter int RESPONSE_DEPTH = 16
) (
  input  logic                   clk,
  input  logic                   rst,

  input  logic                   tile_init,
  input  logic                   discard,
  output logic                   queue_pop,
  output logic                   outstanding_zero,

  // stage 3
  input  logic                   key_valid,
  input  logic [KEY_W-1:0]       key,
  input  logic [COORD_W-1:0]     key_x,
  input  logic [COORD_W-1:0]     key_y,
  input  logic [COORD_W-1:0]     key_z,
  input  logic [INTENSITY_W-1:0] key_intensity,
  input  logic [INDEX_W-1:0]     key_index,

  // credits and response buffer
  input  logic [BANKS-1:0]       credit_return,
  input  logic                   response_written,

  // insert bus to the crossbar
  output logic                   insert_valid,
  output logic [BANK_W-1:0]      insert_bank,
  output logic [98:0]            insert_data
);

  localparam int POINTER_W = $clog2(DEPTH);
  localparam int CREDIT_W = $clog2(BANK_QUEUE_DEPTH + 1);
  localparam int OUTSTANDING_W = $clog2(RESPONSE_DEPTH + 1);

  typedef struct packed {
    logic [INDEX_W-1:0]     index;
    logic [INTENSITY_W-1:0] intensity;
    logic [COORD_W-1:0]     z;
    logic [COORD_W-1:0]     y;
    logic [COORD_W-1:0]     x;
    logic [KEY_W-1:0]       key;
  } entry_t;

  entry_t                            entries [DEPTH];
  logic [POINTER_W-1:0]              write_pointer;
  logic [POINTER_W-1:0]              read_pointer;
  logic [POINTER_W:0]                count;

  entry_t                            head;
  logic [7:0]                        index_x;
  logic [7:0]                        index_y;
  logic [7:0]                        index_z;
  logic [BANK_W-1:0]                 head_bank;
  logic [SLOT_W-1:0]                 head_home;

  logic [BANKS-1:0][CREDIT_W-1:0]    credits;
  logic [BANKS-1:0]                  has_credit;
  logic [OUTSTANDING_W-1:0]          outstanding;
  logic                              has_room;
  logic                              issue;
  logic                              pop;

  // storage
  always_ff @(posedge clk) begin
    if (key_valid) begin
      entries[write_pointer] <= '{index: key_index, intensity: key_intensity, z: key_z,
                                  y: key_y, x: key_x, key: key};
    end
  end

  // hash of the head key
  assign head = entries[read_pointer];
  assign index_x = head.key[7:0];
  assign index_y = head.key[15:8];
  assign index_z = head.key[23:16];
  assign head_bank = index_x[1:0] ^ index_y[1:0] ^ index_z[1:0];
  assign head_home = index_x ^ {index_y[4:0], index_y[7:5]} ^ {index_z[2:0], index_z[7:3]};

  // issue decision
  // A credit or buffer entry returned in this cycle can be used at once. This
  // pays back the hub register of the crossbar, which makes both loops a cycle
  // longer, and keeps a bank at one insert every two cycles on four credits.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      has_credit[b] = (credits[b] != '0) | credit_return[b];
    end
  end

  assign has_room = (outstanding != OUTSTANDING_W'(RESPONSE_DEPTH)) | response_written;
  assign issue = (count != '0) & ~discard & has_credit[head_bank] & has_room;
  assign pop = (count != '0) & (discard | issue);

  // pointers
  always_ff @(posedge clk) begin
    if (rst || tile_init) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (key_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + (POINTER_W + 1)'(key_valid) - (POINTER_W + 1)'(pop);
    end
  end

  // credits per bank
  always_ff @(posedge clk) begin
    if (rst || tile_init) begin
      for (int b = 0; b < BANKS; b++) begin
        credits[b] <= CREDIT_W'(BANK_QUEUE_DEPTH);
      end
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        credits[b] <= credits[b] + CREDIT_W'(credit_return[b])
                      - CREDIT_W'(issue && head_bank == BANK_W'(b));
      end
    end
  end

  // responses reserved and not yet written
  always_ff @(posedge clk) begin
    if (rst || tile_init) begin
      outstanding <= '0;
      outstanding_zero <= 1'b1;
    end else begin
      outstanding <= outstanding + OUTSTANDING_W'(issue) - OUTSTANDING_W'(response_written);
      outstanding_zero <= (outstanding + OUTSTANDING_W'(issue) - OUTSTANDING_W'(response_written)) == '0;
    end
  end

  // insert bus register
  always_ff @(posedge clk) begin
    if (rst) begin
      insert_valid <= 1'b0;
      queue_pop <= 1'b0;
    end else begin
      insert_valid <= issue;
      queue_pop <= pop;
    end
  end

  always_ff @(posedge clk) begin
    insert_bank <= head_bank;
    insert_data <= {head.index, head.intensity, head.z, head.y, head.x, head_home, head.key};
  end

endmodule
