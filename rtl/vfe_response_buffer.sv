// Insert response buffer. All four banks can answer in the same cycle and
// responses cannot be held back, so each slice response lands in a register
// of its own and the landed responses are packed into one buffer in bank
// order. The buffer drains one entry per cycle into the point store. The
// insert queue reserves an entry for every request it sends.
module vfe_response_buffer
  import vfe_pkg::*;
#(
  parameter int DEPTH = 16
) (
  input  logic                          clk,
  input  logic                          rst,

  input  logic                          tile_init,
  output logic                          overflow,
  output logic                          response_written,

  // slice response registers
  input  logic [BANKS-1:0]              rsp_valid,
  input  logic [BANKS-1:0][1:0]         rsp_kind,
  input  logic [BANKS-1:0][BEAT_W-1:0]  rsp_data,

  // point store write, slot half
  output logic                          write_valid,
  output logic [INDEX_W-1:0]            write_index,
  output logic [33:0]                   write_data
);

  localparam int POINTER_W = $clog2(DEPTH);

  typedef struct packed {
    logic [INDEX_W-1:0]     index;
    logic [SLOT_W-1:0]      slot;
    logic [BANK_W-1:0]      bank;
    logic [INTENSITY_W-1:0] intensity;
    logic [COORD_W-1:0]     z;
  } entry_t;

  logic [BANKS-1:0]            landed;
  entry_t [BANKS-1:0]          landing;
  logic [BANKS-1:0]            is_insert;
  logic [BANKS-1:0][2:0]       offset;
  logic [2:0]                  arrivals;

  entry_t                      entries [DEPTH];
  logic [POINTER_W-1:0]        write_pointer;
  logic [POINTER_W-1:0]        read_pointer;
  logic [POINTER_W:0]          count;
  logic                        pop;

  // landing registers
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      is_insert[b] = rsp_valid[b] & (rsp_kind[b] == RSP_INSERT_DONE);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      landed <= '0;
    end else begin
      landed <= is_insert;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      landing[b] <= '{index: rsp_data[b][66:56], slot: rsp_data[b][74:67], bank: BANK_W'(b),
                      intensity: rsp_data[b][55:48], z: rsp_data[b][47:32]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst || tile_init) begin
      overflow <= 1'b0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        if (is_insert[b] && rsp_data[b][75]) begin
          overflow <= 1'b1;
        end
      end
    end
  end

  // pack landed responses in bank order
  always_comb begin
    logic [2:0] running;
    running = '0;
    for (int b = 0; b < BANKS; b++) begin
      offset[b] = running;
      running = running + 3'(landed[b]);
    end
    arrivals = running;
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (landed[b]) begin
        entries[write_pointer + POINTER_W'(offset[b])] <= landing[b];
      end
    end
  end

  assign pop = count != '0;

  always_ff @(posedge clk) begin
    if (rst || tile_init) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      write_pointer <= write_pointer + POINTER_W'(arrivals);
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + (POINTER_W + 1)'(arrivals) - (POINTER_W + 1)'(pop);
    end
  end

  // point store write register
  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      write_index <= entries[read_pointer].index;
      write_data <= {entries[read_pointer].slot, entries[read_pointer].bank,
                     entries[read_pointer].intensity, entries[read_pointer].z};
    end
  end

  assign response_written = write_valid;

endmodule
