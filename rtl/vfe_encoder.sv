// Encoder partition. A pass 2 point waits in a delay line until its voxel mean
// arrives, then the feature builder turns both into seven INT8 features. The
// weight store streams weights for C channels a cycle, the lanes compute those
// channels, and every eight channels leave as one feature update to the bank.
module vfe_encoder
  import vfe_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0] scan_out,
  input  logic ctl_clk_en,
  input  logic [2:0] ctl_phase,
  input  logic ctl_start,
  output logic sts_busy,
  output logic sts_done,
  output logic sts_overflow,
  input  logic [27:0] cfg_feat_shift,
  input  logic [4:0] cfg_out_shift,
  input  logic [2:0] cfg_weight_set,
  input  logic pnt_valid,
  input  logic [15:0] pnt_x,
  input  logic [15:0] pnt_y,
  input  logic [15:0] pnt_z,
  input  logic [7:0] pnt_intensity,
  input  logic [1:0] pnt_bank,
  input  logic [7:0] pnt_slot,
  input  logic mean_valid,
  input  logic [15:0] mean_x,
  input  logic [15:0] mean_y,
  input  logic [15:0] mean_z,
  output logic upd_valid,
  output logic [1:0] upd_bank,
  output logic [9:0] upd_addr,
  output logic [127:0] upd_data,
  input  logic wgt_req,
  input  logic wgt_write,
  input  logic [9:0] wgt_addr,
  input  logic [31:0] wgt_wdata,
  output logic wgt_ack,
  output logic [31:0] wgt_rdata
);

  localparam int C = CHANNELS_PER_CYCLE;
  localparam int STEP_W = $clog2(POINT_PERIOD);
  localparam int DELAY = MEAN_READ_LATENCY - 1;
  localparam int POINT_W = 3 * COORD_W + INTENSITY_W + BANK_W + SLOT_W;
  localparam int LANE_STAGES = 3;

  // The chains are stitched after placement
  assign scan_out = '0;

  // Root clock gate and reset register
  logic clk;
  logic rst;

  vfe_clock_gate u_root_gate (
    .clk(core_clk),
    .enable(ctl_clk_en | ~core_rst_n),
    .scan_en(scan_en),
    .gated_clk(clk)
  );

  always_ff @(posedge clk) begin
    rst <= ~core_rst_n;
  end

  // Input registers
  logic [2:0] phase_q;
  logic start_q;
  logic [27:0] feat_shift_q;
  logic [4:0] out_shift_q;
  logic [2:0] weight_set_q;
  logic mean_valid_q;
  logic [15:0] mean_x_q;
  logic [15:0] mean_y_q;
  logic [15:0] mean_z_q;
  logic wgt_req_q;
  logic wgt_write_q;
  logic [9:0] wgt_addr_q;
  logic [31:0] wgt_wdata_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase_q <= PHASE_IDLE;
      start_q <= 1'b0;
      feat_shift_q <= '0;
      out_shift_q <= '0;
      weight_set_q <= '0;
      mean_valid_q <= 1'b0;
      mean_x_q <= '0;
      mean_y_q <= '0;
      mean_z_q <= '0;
      wgt_req_q <= 1'b0;
      wgt_write_q <= 1'b0;
      wgt_addr_q <= '0;
      wgt_wdata_q <= '0;
    end else begin
      phase_q <= ctl_phase;
      start_q <= ctl_start;
      feat_shift_q <= cfg_feat_shift;
      out_shift_q <= cfg_out_shift;
      weight_set_q <= cfg_weight_set;
      mean_valid_q <= mean_valid;
      mean_x_q <= mean_x;
      mean_y_q <= mean_y;
      mean_z_q <= mean_z;
      wgt_req_q <= wgt_req;
      if (wgt_req) begin
        wgt_write_q <= wgt_write;
        wgt_addr_q <= wgt_addr;
        wgt_wdata_q <= wgt_wdata;
      end
    end
  end

  // Point delay line, stage 0 is the input register. The weight sequencer starts
  // from stage DELAY-1, so MEAN_READ_LATENCY must be at least 2.
  logic point_valid [DELAY+1];
  logic [POINT_W-1:0] point [DELAY+1];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k <= DELAY; k++) begin
        point_valid[k] <= 1'b0;
        point[k] <= '0;
      end
    end else begin
      point_valid[0] <= pnt_valid;
      point[0] <= {pnt_slot, pnt_bank, pnt_intensity, pnt_z, pnt_y, pnt_x};
      for (int k = 1; k <= DELAY; k++) begin
        point_valid[k] <= point_valid[k-1];
        point[k] <= point[k-1];
      end
    end
  end

  // Feature builder
  logic feature_valid;
  logic [55:0] features;
  logic [1:0] feature_bank;
  logic [7:0] feature_slot;
  logic feature_saturated;

  vfe_encoder_features u_features (
    .clk(clk),
    .rst(rst),
    .in_valid(mean_valid_q),
    .x(point[DELAY][15:0]),
    .y(point[DELAY][31:16]),
    .z(point[DELAY][47:32]),
    .intensity(point[DELAY][55:48]),
    .bank(point[DELAY][57:56]),
    .slot(point[DELAY][65:58]),
    .mean_x(mean_x_q),
    .mean_y(mean_y_q),
    .mean_z(mean_z_q),
    .shift(feat_shift_q),
    .out_valid(feature_valid),
    .features(features),
    .out_bank(feature_bank),
    .out_slot(feature_slot),
    .saturated(feature_saturated)
  );

  // Weight store
  logic bias_start;
  logic lane_valid;
  logic [STEP_W-1:0] lane_step;
  logic [C*56-1:0] lane_weights;
  logic [C*16-1:0] lane_bias;
  logic bias_done;
  logic weights_busy;

  assign bias_start = start_q & (phase_q == PHASE_PASS2);

  vfe_encoder_weights #(
    .STEP_W(STEP_W)
  ) u_weights (
    .clk(clk),
    .rst(rst),
    .bias_start(bias_start),
    .weight_set(weight_set_q),
    .point_start(point_valid[DELAY-1]),
    .port_request(wgt_req_q),
    .port_write(wgt_write_q),
    .port_addr(wgt_addr_q),
    .port_wdata(wgt_wdata_q),
    .port_ack(wgt_ack),
    .port_rdata(wgt_rdata),
    .lane_valid(lane_valid),
    .lane_step(lane_step),
    .lane_weights(lane_weights),
    .lane_bias(lane_bias),
    .bias_done(bias_done),
    .busy(weights_busy)
  );

  // Lanes
  logic [15:0] lane_result [C];
  logic [C-1:0] lane_saturated;

  for (genvar l = 0; l < C; l++) begin : g_lane
    vfe_encoder_lane u_lane (
      .clk(clk),
      .rst(rst),
      .features(features),
      .weights(lane_weights[56*l +: 56]),
      .bias(lane_bias[16*l +: 16]),
      .out_shift(out_shift_q),
      .result(lane_result[l]),
      .saturated(lane_saturated[l])
    );
  end

  // Step tags alongside the lane pipeline
  logic tag_valid [1:LANE_STAGES];
  logic [STEP_W-1:0] tag_step [1:LANE_STAGES];
  logic [1:0] tag_bank [1:LANE_STAGES];
  logic [7:0] tag_slot [1:LANE_STAGES];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 1; s <= LANE_STAGES; s++) begin
        tag_valid[s] <= 1'b0;
        tag_step[s] <= '0;
        tag_bank[s] <= '0;
        tag_slot[s] <= '0;
      end
    end else begin
      tag_valid[1] <= lane_valid;
      tag_step[1] <= lane_step;
      tag_bank[1] <= feature_bank;
      tag_slot[1] <= feature_slot;
      for (int s = 2; s <= LANE_STAGES; s++) begin
        tag_valid[s] <= tag_valid[s-1];
        tag_step[s] <= tag_step[s-1];
        tag_bank[s] <= tag_bank[s-1];
        tag_slot[s] <= tag_slot[s-1];
      end
    end
  end

  // Update gather: lanes fill channel positions of the macro row in turn
  logic [4:0] out_channel;
  logic [2:0] out_position;
  logic out_last;

  assign out_channel = 5'(tag_step[LANE_STAGES] * C);
  assign out_position = out_channel[2:0];
  assign out_last = 4'(out_position) + 4'(C) == 4'd8;

  always_ff @(posedge clk) begin
    if (rst) begin
      upd_valid <= 1'b0;
      upd_bank <= '0;
      upd_addr <= '0;
      upd_data <= '0;
    end else begin
      upd_valid <= tag_valid[LANE_STAGES] & out_last;
      if (tag_valid[LANE_STAGES]) begin
        upd_bank <= tag_bank[LANE_STAGES];
        upd_addr <= {out_channel[4:3], tag_slot[LANE_STAGES]};
        for (int j = 0; j < 8; j++) begin
          for (int l = 0; l < C; l++) begin
            if (32'(out_position) + 32'(l) == 32'(j)) begin
              upd_data[16*j +: 16] <= lane_result[l];
            end
          end
        end
      end
    end
  end

  // Status
  logic pipeline_valid;

  assign sts_done = bias_done;

  always_comb begin
    pipeline_valid = mean_valid_q | feature_valid | weights_busy | bias_start | upd_valid;
    for (int k = 0; k <= DELAY; k++) begin
      pipeline_valid = pipeline_valid | point_valid[k];
    end
    for (int s = 1; s <= LANE_STAGES; s++) begin
      pipeline_valid = pipeline_valid | tag_valid[s];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sts_busy <= 1'b0;
      sts_overflow <= 1'b0;
    end else begin
      sts_busy <= pipeline_valid;
      if (bias_start) begin
        sts_overflow <= 1'b0;
      end else if ((feature_valid & feature_saturated) | (tag_valid[LANE_STAGES] & (|lane_saturated))) begin
        sts_overflow <= 1'b1;
      end
    end
  end

endmodule
