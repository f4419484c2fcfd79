// Drain. Sends DRAIN_NEXT requests to banks 0 to 3 in turn and passes the
// returned beats to m_axis_vox. Every request reserves four beats of the
// buffer, and a request is only sent while the reservations and buffered
// beats leave room for four more, so up to three requests are in flight.
// A DRAIN_EMPTY from the bank being drained moves on to the next bank.
// Each slice response lands in a register of its own, and landed beats go
// into the buffer, or straight into the send register when the buffer is
// empty. The send register feeds the port stage at the east end, which has a
// skid register so that only the port stage sees m_axis_vox_tready.
module vfe_drain
  import vfe_pkg::*;
#(
  parameter int DEPTH = 12
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          port_rst,

  input  logic                          init,
  input  logic                          run,
  output logic                          done,
  output logic [INDEX_W-1:0]            voxel_count,

  // requests to the crossbar
  output logic                          drain_valid,
  output logic [BANK_W-1:0]             drain_bank,

  // slice responses and credits
  input  logic [BANKS-1:0]              credit,
  input  logic [BANKS-1:0]              response_valid,
  input  logic [BANKS-1:0][1:0]         response_kind,
  input  logic [BANKS-1:0][BEAT_W-1:0]  response_data,
  input  logic [BANKS-1:0][KEY_W-1:0]   response_key,
  input  logic [BANKS-1:0]              response_last,

  // voxel stream
  output logic                          m_axis_vox_tvalid,
  output logic                          m_axis_vox_tlast,
  output logic [BEAT_W-1:0]             m_axis_vox_tdata,
  output logic [KEY_W-1:0]              m_axis_vox_tuser,
  input  logic                          m_axis_vox_tready
);

  localparam int POINTER_W = $clog2(DEPTH);
  localparam int COMMITTED_W = $clog2(DEPTH + 1);
  localparam int CREDIT_W = $clog2(BANK_QUEUE_DEPTH + 1);
  localparam int KEYS = 4;

  typedef struct packed {
    logic              last;
    logic [BEAT_W-1:0] data;
  } beat_t;

  typedef struct packed {
    logic              last;
    logic [KEY_W-1:0]  key;
    logic [BEAT_W-1:0] data;
  } port_beat_t;

  // landing registers, one per slice
  logic [BANKS-1:0]             landed;
  logic [BANKS-1:0][1:0]        landed_kind;
  logic [BANKS-1:0]             landed_last;
  logic [BANKS-1:0][BEAT_W-1:0] landed_data;
  logic [BANKS-1:0][KEY_W-1:0]  landed_key;

  // landed beats
  logic [BANKS-1:0]             is_beat;
  logic [BANKS-1:0]             is_empty;
  logic                         arrived;
  beat_t                        arrival;
  logic [KEY_W-1:0]             arrival_key;

  // request side
  logic [BANK_W-1:0]            bank;
  logic                         finished;
  logic [BANKS-1:0][CREDIT_W-1:0] credits;
  logic [COMMITTED_W-1:0]       committed;
  logic [COMMITTED_W-1:0]       committed_left;
  logic [2:0]                   requests;
  logic                         issue;
  logic [2:0]                   empties;
  logic                         last_arrived;

  // beat buffer
  beat_t                        beats [DEPTH];
  logic [POINTER_W-1:0]         write_pointer;
  logic [POINTER_W-1:0]         read_pointer;
  logic [COMMITTED_W-1:0]       count;
  logic [KEY_W-1:0]             keys [KEYS];
  logic [1:0]                   key_write;
  logic [1:0]                   key_read;
  logic                         first_in;
  logic                         first_out;

  // send register
  logic                         send_valid;
  port_beat_t                   send;
  logic                         send_free;
  logic                         load;
  logic                         bypass;
  logic                         store;
  logic                         push;

  // port stage
  logic                         port_valid;
  logic                         skid_valid;
  port_beat_t                   skid;
  logic                         port_take;

  always_ff @(posedge clk) begin
    if (rst) begin
      landed <= '0;
    end else begin
      landed <= response_valid;
    end
  end

  always_ff @(posedge clk) begin
    landed_kind <= response_kind;
    landed_last <= response_last;
    landed_data <= response_data;
    landed_key <= response_key;
  end

  always_comb begin
    arrival = '0;
    arrival_key = '0;
    for (int b = 0; b < BANKS; b++) begin
      is_beat[b] = landed[b] & (landed_kind[b] == RSP_DRAIN_BEAT);
      is_empty[b] = landed[b] & (landed_kind[b] == RSP_DRAIN_EMPTY);
      if (is_beat[b]) begin
        arrival = arrival | {landed_last[b], landed_data[b]};
        arrival_key = arrival_key | landed_key[b];
      end
    end
    arrived = |is_beat;
  end

  // requests
  // A request may use the room freed in this cycle. This makes up for the
  // cycle in the landing registers, which would otherwise hold every
  // reservation a cycle longer and cost the four-cycle voxel rate.
  always_comb begin
    empties = '0;
    for (int b = 0; b < BANKS; b++) begin
      empties = empties + 3'(is_empty[b]);
    end
  end

  assign committed_left = committed - COMMITTED_W'({empties, 2'b00}) - COMMITTED_W'(load | bypass);
  assign issue = run & ~finished & (credits[bank] != '0) & (committed_left <= COMMITTED_W'(DEPTH - 4));
  assign last_arrived = arrived & arrival.last;

  always_ff @(posedge clk) begin
    if (rst || init) begin
      bank <= '0;
      finished <= 1'b0;
      requests <= '0;
      committed <= '0;
      for (int b = 0; b < BANKS; b++) begin
        credits[b] <= CREDIT_W'(BANK_QUEUE_DEPTH);
      end
    end else begin
      if (is_empty[bank]) begin
        if (bank == BANK_W'(BANKS - 1)) begin
          finished <= 1'b1;
        end else begin
          bank <= bank + 1'b1;
        end
      end
      requests <= requests + 3'(issue) - empties - 3'(last_arrived);
      committed <= committed_left + (issue ? COMMITTED_W'(4) : '0);
      for (int b = 0; b < BANKS; b++) begin
        credits[b] <= credits[b] + CREDIT_W'(credit[b]) - CREDIT_W'(issue && bank == BANK_W'(b));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_valid <= 1'b0;
      drain_bank <= '0;
    end else begin
      drain_valid <= issue;
      drain_bank <= bank;
    end
  end

  // beat buffer and voxel keys
  assign push = send_valid & ~skid_valid;
  assign send_free = ~send_valid | ~skid_valid;
  assign load = (count != '0) & send_free;
  assign bypass = arrived & (count == '0) & send_free;
  assign store = arrived & ~bypass;

  always_ff @(posedge clk) begin
    if (store) begin
      beats[write_pointer] <= arrival;
    end
    if (store && first_in) begin
      keys[key_write] <= arrival_key;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || init) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      key_write <= '0;
      key_read <= '0;
      first_in <= 1'b1;
      first_out <= 1'b1;
    end else begin
      if (arrived) begin
        first_in <= arrival.last;
      end
      if (store) begin
        write_pointer <= (write_pointer == POINTER_W'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
        if (first_in) begin
          key_write <= key_write + 1'b1;
        end
      end
      if (load) begin
        read_pointer <= (read_pointer == POINTER_W'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
        first_out <= beats[read_pointer].last;
        if (first_out) begin
          key_read <= key_read + 1'b1;
        end
      end
      if (bypass) begin
        first_out <= arrival.last;
      end
      count <= count + COMMITTED_W'(store) - COMMITTED_W'(load);
    end
  end

  // send register, moved on to the port stage whenever its skid is empty
  always_ff @(posedge clk) begin
    if (rst || init) begin
      send_valid <= 1'b0;
    end else if (load || bypass) begin
      send_valid <= 1'b1;
    end else if (push) begin
      send_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (bypass) begin
      send.data <= arrival.data;
      send.last <= arrival.last;
      if (first_out) begin
        send.key <= arrival_key;
      end
    end else if (load) begin
      send.data <= beats[read_pointer].data;
      send.last <= beats[read_pointer].last;
      if (first_out) begin
        send.key <= keys[key_read];
      end
    end
  end

  // port stage at the east edge
  // m_axis_vox_tready only selects between holding the port register and
  // loading it, next to the port. Everything behind it works from the skid
  // valid, which is a register.
  assign port_take = ~port_valid | m_axis_vox_tready;

  always_ff @(posedge clk) begin
    if (port_rst) begin
      port_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (port_take) begin
        port_valid <= skid_valid | push;
        skid_valid <= 1'b0;
      end else if (push) begin
        skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (port_take) begin
      {m_axis_vox_tuser, m_axis_vox_tdata} <= skid_valid ? {skid.key, skid.data} : {send.key, send.data};
    end
  end

  // TLAST is a control output, so it is reset and loaded only with a beat
  always_ff @(posedge clk) begin
    if (port_rst) begin
      m_axis_vox_tlast <= 1'b0;
    end else if (port_take) begin
      m_axis_vox_tlast <= skid_valid ? skid.last : (push & send.last);
    end
  end

  assign m_axis_vox_tvalid = port_valid & ~port_rst;

  // voxels sent and end of the drain
  // A voxel is counted when its last beat enters the port stage, which is
  // empty again before done rises.
  always_ff @(posedge clk) begin
    if (rst || init) begin
      voxel_count <= '0;
      done <= 1'b0;
    end else begin
      if (push && send.last) begin
        voxel_count <= voxel_count + 1'b1;
      end
      done <= run & finished & (requests == '0) & ~arrived & (count == '0) & ~send_valid
              & ~port_valid & ~skid_valid;
    end
  end

endmodule
