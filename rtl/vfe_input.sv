// Point input stage. Every port bit is captured into a flop in every cycle,
// and the beat is qualified one cycle later with the registered tready, then
// inserted with its point index or dropped while flushing or after an abort.
// The valid, tready and wake flops run on the ungated clock, so a beat that
// waits while the front end clock is off still wakes the control unit.
// s_axis_pts_tready comes from the ready register ANDed with the stage's own
// reset, and ready only rises when the pipeline and insert queue have room.
module vfe_input
  import vfe_pkg::*;
#(
  parameter int CAPACITY = 8
) (
  input  logic                   core_clk,
  input  logic                   clk,
  input  logic                   rst,

  // point stream
  input  logic                   s_axis_pts_tvalid,
  input  logic                   s_axis_pts_tlast,
  // bits [63:56] carry the ring number, which is not used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]            s_axis_pts_tdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                   s_axis_pts_tready,

  // control
  input  logic                   tile_init,
  input  logic                   take_points,
  input  logic                   drop_points,
  output logic                   wake,
  output logic                   closed,
  output logic                   too_many,
  output logic                   pending_zero,
  output logic [INDEX_W:0]       point_count,

  // slot freed in the insert queue
  input  logic                   queue_pop,

  // stage 0
  output logic                   pt_valid,
  output logic [COORD_W-1:0]     pt_x,
  output logic [COORD_W-1:0]     pt_y,
  output logic [COORD_W-1:0]     pt_z,
  output logic [INTENSITY_W-1:0] pt_intensity,
  output logic [INDEX_W-1:0]     pt_index
);

  localparam int PENDING_W = $clog2(CAPACITY + 1);

  logic                   beat_valid;
  logic                   beat_offered;
  logic                   ready_take;
  logic                   beat_take;
  logic                   beat_last;
  logic [55:0]            beat_data;

  logic                   ready;
  logic                   ready_next;
  logic                   accept;
  logic                   full_tile;
  logic                   insert;
  logic                   closed_next;
  logic                   too_many_next;
  logic [PENDING_W-1:0]   pending;
  logic [PENDING_W-1:0]   pending_worst;
  logic                   room_next;
  logic [PENDING_W-1:0]   pending_next;

  assign s_axis_pts_tready = ready & ~rst;

  // port capture on the ungated clock
  always_ff @(posedge core_clk) begin
    beat_valid <= s_axis_pts_tvalid;
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      beat_offered <= 1'b0;
      beat_take <= 1'b0;
      wake <= 1'b0;
    end else begin
      beat_offered <= s_axis_pts_tready;
      beat_take <= ready_take;
      wake <= beat_valid & ~beat_offered;
    end
  end

  // port capture on the front end clock, read only with beat_offered
  always_ff @(posedge clk) begin
    beat_last <= s_axis_pts_tlast;
    beat_data <= s_axis_pts_tdata[55:0];
  end

  // accept or drop the beat taken at the last edge
  assign accept = beat_valid & beat_offered;
  assign full_tile = point_count[INDEX_W];
  // A beat is inserted if tready was offered for taking points, because
  // take_points falls with CTRL.RUN while tready is still high.
  assign insert = accept & beat_take & ~drop_points & ~too_many & ~full_tile;
  assign too_many_next = too_many | (accept & beat_take & ~drop_points & full_tile);
  assign closed_next = closed | (accept & beat_last);

  // ready for the next cycle, assuming a point is taken whenever ready is high
  assign pending_next = pending + PENDING_W'(insert) - PENDING_W'(queue_pop);
  assign pending_worst = pending_next + PENDING_W'(ready);
  assign room_next = pending_worst < PENDING_W'(CAPACITY);
  assign ready_next = ~tile_init & ~closed_next & (drop_points | (take_points & (room_next | too_many_next)));

  // A beat with TLAST must close the port at once, because the beat after it
  // belongs to the next tile. So tlast alone reaches ready through one gate,
  // and a tlast without tvalid only costs one cycle of tready.
  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b0;
      ready_take <= 1'b0;
    end else begin
      ready <= ready_next & ~(s_axis_pts_tlast & s_axis_pts_tready);
      ready_take <= take_points;
    end
  end

  // tile state
  always_ff @(posedge clk) begin
    if (rst || tile_init) begin
      closed <= 1'b0;
      too_many <= 1'b0;
      point_count <= '0;
      pending <= '0;
      pending_zero <= 1'b1;
    end else begin
      closed <= closed_next;
      too_many <= too_many_next;
      if (insert) begin
        point_count <= point_count + 1'b1;
      end
      pending <= pending_next;
      pending_zero <= pending_next == '0;
    end
  end

  // stage 0 is the capture register itself
  assign pt_valid = insert;
  assign pt_x = beat_data[15:0];
  assign pt_y = beat_data[31:16];
  assign pt_z = beat_data[47:32];
  assign pt_intensity = beat_data[55:48];
  assign pt_index = point_count[INDEX_W-1:0];

endmodule
