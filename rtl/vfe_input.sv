// Point input stage. Beats are captured into the stage 0 register with their
// point index, or accepted and dropped while flushing or after an abort. The
// only flop on the ungated clock is the wake flop, which tells the control
// unit that a beat is waiting while the front end clock is still off.
// s_axis_pts_tready comes from a register that only rises when the pipeline
// and the insert queue have room for one more point.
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

  logic                 ready;
  logic                 accept;
  logic                 full_tile;
  logic                 insert;
  logic                 closed_next;
  logic                 too_many_next;
  logic [PENDING_W-1:0] pending;
  logic [PENDING_W-1:0] pending_worst;
  logic                 room_next;
  logic [PENDING_W-1:0] pending_next;

  assign s_axis_pts_tready = ready & ~rst;
  assign accept = s_axis_pts_tvalid & s_axis_pts_tready;

  // wake flop on the ungated clock
  always_ff @(posedge core_clk) begin
    if (rst) begin
      wake <= 1'b0;
    end else begin
      wake <= s_axis_pts_tvalid & ~s_axis_pts_tready;
    end
  end

  // accept or drop
  assign full_tile = point_count[INDEX_W];
  assign insert = accept & take_points & ~drop_points & ~too_many & ~full_tile;
  assign too_many_next = too_many | (accept & take_points & ~drop_points & full_tile);
  assign closed_next = closed | (accept & s_axis_pts_tlast);

  // ready for the next cycle, assuming a point is taken whenever ready is high
  assign pending_worst = pending + PENDING_W'(ready) - PENDING_W'(queue_pop);
  assign room_next = pending_worst < PENDING_W'(CAPACITY);
  assign pending_next = pending + PENDING_W'(insert) - PENDING_W'(queue_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b0;
    end else begin
      ready <= ~tile_init & ~closed_next & (drop_points | (take_points & (room_next | too_many_next)));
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

  // stage 0 register
  always_ff @(posedge clk) begin
    if (rst) begin
      pt_valid <= 1'b0;
      pt_x <= '0;
      pt_y <= '0;
      pt_z <= '0;
      pt_intensity <= '0;
      pt_index <= '0;
    end else begin
      pt_valid <= insert;
      if (insert) begin
        pt_x <= s_axis_pts_tdata[15:0];
        pt_y <= s_axis_pts_tdata[31:16];
        pt_z <= s_axis_pts_tdata[47:32];
        pt_intensity <= s_axis_pts_tdata[55:48];
        pt_index <= point_count[INDEX_W-1:0];
      end
    end
  end

endmodule
