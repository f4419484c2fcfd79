// Point store: two 2048x39 macros addressed by point index. Macro A keeps x
// and y and is written when the insert leaves, macro B keeps z, intensity,
// bank and slot and is written when the insert response comes back. Pass 2
// reads both with one address. Every macro pin is driven from a register.
module vfe_point_store
  import vfe_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,

  // coordinate half, from the insert bus
  input  logic                   write_a_valid,
  input  logic [INDEX_W-1:0]     write_a_index,
  input  logic [31:0]            write_a_data,

  // slot half, from the response buffer
  input  logic                   write_b_valid,
  input  logic [INDEX_W-1:0]     write_b_index,
  input  logic [33:0]            write_b_data,

  // pass 2 read
  input  logic                   read_valid,
  input  logic [INDEX_W-1:0]     read_index,
  output logic                   point_valid,
  output logic [COORD_W-1:0]     point_x,
  output logic [COORD_W-1:0]     point_y,
  output logic [COORD_W-1:0]     point_z,
  output logic [INTENSITY_W-1:0] point_intensity,
  output logic [BANK_W-1:0]      point_bank,
  output logic [SLOT_W-1:0]      point_slot
);

  logic               a_ce;
  logic               a_we;
  logic [INDEX_W-1:0] a_addr;
  logic [38:0]        a_wdata;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [38:0]        a_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  logic               b_ce;
  logic               b_we;
  logic [INDEX_W-1:0] b_addr;
  logic [38:0]        b_wdata;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [38:0]        b_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  logic               read_issued;
  logic               read_returned;

  // macro pin registers
  always_ff @(posedge clk) begin
    if (rst) begin
      a_ce <= 1'b0;
      a_we <= 1'b0;
      a_addr <= '0;
      a_wdata <= '0;
      b_ce <= 1'b0;
      b_we <= 1'b0;
      b_addr <= '0;
      b_wdata <= '0;
    end else begin
      a_ce <= write_a_valid | read_valid;
      a_we <= write_a_valid;
      a_addr <= write_a_valid ? write_a_index : read_index;
      a_wdata <= {7'd0, write_a_data};
      b_ce <= write_b_valid | read_valid;
      b_we <= write_b_valid;
      b_addr <= write_b_valid ? write_b_index : read_index;
      b_wdata <= {5'd0, write_b_data};
    end
  end

  vfe_sram_2048x39 u_macro_a (
    .clk  (clk),
    .ce   (a_ce),
    .we   (a_we),
    .addr (a_addr),
    .wdata(a_wdata),
    .rdata(a_rdata)
  );

  vfe_sram_2048x39 u_macro_b (
    .clk  (clk),
    .ce   (b_ce),
    .we   (b_we),
    .addr (b_addr),
    .wdata(b_wdata),
    .rdata(b_rdata)
  );

  // read data is only valid in the cycle after the read edge
  always_ff @(posedge clk) begin
    if (rst) begin
      read_issued <= 1'b0;
      read_returned <= 1'b0;
    end else begin
      read_issued <= read_valid & ~write_a_valid & ~write_b_valid;
      read_returned <= read_issued;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      point_valid <= 1'b0;
      point_x <= '0;
      point_y <= '0;
      point_z <= '0;
      point_intensity <= '0;
      point_bank <= '0;
      point_slot <= '0;
    end else begin
      point_valid <= read_returned;
      if (read_returned) begin
        point_x <= a_rdata[15:0];
        point_y <= a_rdata[31:16];
        point_z <= b_rdata[15:0];
        point_intensity <= b_rdata[23:16];
        point_bank <= b_rdata[25:24];
        point_slot <= b_rdata[33:26];
      end
    end
  end

endmodule
