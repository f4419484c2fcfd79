// Pass 2 sequencer. Reads the point store in index order, one point every
// POINT_PERIOD cycles, and loads each record into the issue register at the
// hub. The issue register launches the mean read to the point's bank slice
// and the point record to the encoder in the same cycle.
module vfe_pass2_seq
  import vfe_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,

  input  logic                   tile_init,
  input  logic                   run,
  input  logic [INDEX_W:0]       point_count,
  output logic                   issued_all,

  // point store
  output logic                   read_valid,
  output logic [INDEX_W-1:0]     read_index,
  input  logic                   point_valid,
  input  logic [COORD_W-1:0]     point_x,
  input  logic [COORD_W-1:0]     point_y,
  input  logic [COORD_W-1:0]     point_z,
  input  logic [INTENSITY_W-1:0] point_intensity,
  input  logic [BANK_W-1:0]      point_bank,
  input  logic [SLOT_W-1:0]      point_slot,

  // issue register
  output logic                   issue_valid,
  output logic [COORD_W-1:0]     issue_x,
  output logic [COORD_W-1:0]     issue_y,
  output logic [COORD_W-1:0]     issue_z,
  output logic [INTENSITY_W-1:0] issue_intensity,
  output logic [BANK_W-1:0]      issue_bank,
  output logic [SLOT_W-1:0]      issue_slot
);

  localparam int TIMER_W = $clog2(POINT_PERIOD);

  logic [INDEX_W:0]   next_index;
  logic [TIMER_W-1:0] timer;
  logic               more;
  logic               start_read;
  logic [1:0]         in_flight;

  assign more = next_index != point_count;
  assign start_read = run & more & (timer == '0);

  // read pacing
  always_ff @(posedge clk) begin
    if (rst || tile_init) begin
      next_index <= '0;
      timer <= '0;
      read_valid <= 1'b0;
      read_index <= '0;
      in_flight <= '0;
      issued_all <= 1'b0;
    end else begin
      read_valid <= start_read;
      if (start_read) begin
        read_index <= next_index[INDEX_W-1:0];
        next_index <= next_index + 1'b1;
        timer <= TIMER_W'(POINT_PERIOD - 1);
      end else if (timer != '0) begin
        timer <= timer - 1'b1;
      end
      in_flight <= in_flight + 2'(start_read) - 2'(point_valid);
      issued_all <= run & ~more & (in_flight == 2'(point_valid)) & ~start_read;
    end
  end

  // issue register
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
      issue_x <= '0;
      issue_y <= '0;
      issue_z <= '0;
      issue_intensity <= '0;
      issue_bank <= '0;
      issue_slot <= '0;
    end else begin
      issue_valid <= point_valid;
      if (point_valid) begin
        issue_x <= point_x;
        issue_y <= point_y;
        issue_z <= point_z;
        issue_intensity <= point_intensity;
        issue_bank <= point_bank;
        issue_slot <= point_slot;
      end
    end
  end

endmodule
