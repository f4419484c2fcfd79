// One feature macro of a bank (eight INT16 channels per slot) with its
// scatter-max merge. An update reads its row in the cycle it arrives and
// writes the channel-wise maximum in the next one.
module vfe_bank_feature
  import vfe_pkg::*;
(
  input  logic clk,
  input  logic rst,

  // Feature update
  input  logic update_valid,
  input  logic [SLOT_W-1:0] update_slot,
  input  logic [BEAT_W-1:0] update_data,

  // New voxel
  input  logic zero_valid,
  input  logic [SLOT_W-1:0] zero_slot,

  // Drain
  input  logic drain_read,
  input  logic [SLOT_W-1:0] drain_slot,
  output logic [BEAT_W-1:0] read_data,

  output logic busy
);

  localparam int LANES = BEAT_W / COORD_W;

  logic feat_ce;
  logic feat_we;
  logic [SLOT_W-1:0] feat_addr;
  logic [BEAT_W-1:0] feat_wdata;
  logic [BEAT_W-1:0] feat_rdata;

  vfe_sram_256x128 u_feature (
    .clk(clk),
    .ce(feat_ce),
    .we(feat_we),
    .addr(feat_addr),
    .wdata(feat_wdata),
    .rdata(feat_rdata)
  );

  assign read_data = feat_rdata;

  // Update held for the merge cycle. Updates of one macro come at least
  // four cycles apart, so the merge write is done before the next read and no
  // bypass is needed. A second update during the merge cycle is dropped.
  logic merge_valid;
  logic [SLOT_W-1:0] merge_slot;
  logic [BEAT_W-1:0] merge_data;
  logic [BEAT_W-1:0] merged;

  always_ff @(posedge clk) begin
    if (rst) begin
      merge_valid <= 1'b0;
      merge_slot <= '0;
      merge_data <= '0;
    end else begin
      merge_valid <= update_valid && !merge_valid;
      if (update_valid && !merge_valid) begin
        merge_slot <= update_slot;
        merge_data <= update_data;
      end
    end
  end

  // Channel-wise signed maximum of the stored row and the update
  for (genvar lane = 0; lane < LANES; lane++) begin : g_max
    logic signed [COORD_W-1:0] stored;
    logic signed [COORD_W-1:0] incoming;

    assign stored = feat_rdata[lane*COORD_W +: COORD_W];
    assign incoming = merge_data[lane*COORD_W +: COORD_W];
    assign merged[lane*COORD_W +: COORD_W] = incoming > stored ? incoming : stored;
  end

  // Macro port
  always_comb begin
    feat_ce = 1'b0;
    feat_we = 1'b0;
    feat_addr = update_slot;
    feat_wdata = merged;
    if (merge_valid) begin
      feat_ce = 1'b1;
      feat_we = 1'b1;
      feat_addr = merge_slot;
    end else if (update_valid) begin
      feat_ce = 1'b1;
    end else if (zero_valid) begin
      feat_ce = 1'b1;
      feat_we = 1'b1;
      feat_addr = zero_slot;
      feat_wdata = '0;
    end else if (drain_read) begin
      feat_ce = 1'b1;
      feat_addr = drain_slot;
    end
  end

  assign busy = merge_valid;

endmodule
