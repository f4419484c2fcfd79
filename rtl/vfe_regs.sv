// Core-domain register file. A synchronized request from the AHB bridge is
// served in one cycle for registers, or forwarded to the encoder's weight port
// while the engine is idle; the result waits in the read holding register when
// the acknowledge goes up. The configuration exists three times: staging
// (written by the host), committed (COMMIT) and tile (captured at tile start).
module vfe_regs
  import vfe_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst,
  input  logic scan_en,
  input  logic request,
  input  logic [13:0] hold_addr,
  input  logic hold_write,
  input  logic [31:0] hold_wdata,
  output logic acknowledge,
  output logic [31:0] hold_rdata,
  output logic hold_error,
  output logic irq_level,
  input  logic tile_start,
  output logic [15:0] cfg_origin_x,
  output logic [15:0] cfg_origin_y,
  output logic [15:0] cfg_origin_z,
  output logic [15:0] cfg_recip_x,
  output logic [15:0] cfg_recip_y,
  output logic [15:0] cfg_recip_z,
  output logic [27:0] cfg_feat_shift,
  output logic [4:0] cfg_out_shift,
  output logic [2:0] cfg_weight_set,
  output logic ctrl_run,
  output logic ctrl_flush,
  input  logic flush_clear,
  output logic abort_flag,
  input  logic [2:0] sts_phase,
  input  logic sts_busy,
  input  logic set_abort,
  input  logic set_done,
  input  logic set_saturated,
  input  logic [10:0] last_voxels,
  input  logic last_voxels_load,
  input  logic [11:0] clamped_count,
  output logic wgt_req,
  output logic wgt_write,
  output logic [9:0] wgt_addr,
  output logic [31:0] wgt_wdata,
  input  logic wgt_ack,
  input  logic [31:0] wgt_rdata
);

  typedef struct packed {
    logic [15:0] origin_x;
    logic [15:0] origin_y;
    logic [15:0] origin_z;
    logic [15:0] recip_x;
    logic [15:0] recip_y;
    logic [15:0] recip_z;
    logic [27:0] feat_shift;
    logic [4:0] out_shift;
    logic [2:0] weight_set;
  } config_t;

  // Access decode
  logic weight_busy;
  logic weight_dropped;
  logic start;
  logic weight_window;
  logic weight_allowed;
  logic register_write;

  assign start = request & ~acknowledge & ~weight_busy & ~core_rst;
  assign weight_window = hold_addr[13:10] == WEIGHT_BASE[15:12];
  assign weight_allowed = sts_phase == PHASE_IDLE;
  assign register_write = start & hold_write & ~weight_window;

  logic write_ctrl;
  logic write_status;
  logic write_int_enable;
  logic write_commit;

  assign write_ctrl = register_write & (hold_addr == REG_CTRL[15:2]);
  assign write_status = register_write & (hold_addr == REG_STATUS[15:2]);
  assign write_int_enable = register_write & (hold_addr == REG_INT_ENABLE[15:2]);
  assign write_commit = register_write & (hold_addr == REG_COMMIT[15:2]);

  // Handshake and weight forwarding
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      acknowledge <= 1'b0;
      weight_busy <= 1'b0;
      weight_dropped <= 1'b0;
      wgt_req <= 1'b0;
      wgt_write <= 1'b0;
      wgt_addr <= '0;
      wgt_wdata <= '0;
    end else begin
      wgt_req <= 1'b0;
      if (acknowledge & ~request) begin
        acknowledge <= 1'b0;
      end
      if (start) begin
        if (weight_window & weight_allowed) begin
          wgt_req <= 1'b1;
          wgt_write <= hold_write;
          wgt_addr <= hold_addr[9:0];
          wgt_wdata <= hold_wdata;
          weight_busy <= 1'b1;
          weight_dropped <= 1'b0;
        end else begin
          acknowledge <= 1'b1;
        end
      end
      // A request that went away during the access was dropped by a bridge
      // reset; it gets no acknowledge, so the next one cannot be confused with it
      if (weight_busy) begin
        if (!request) begin
          weight_dropped <= 1'b1;
        end
        if (wgt_ack) begin
          weight_busy <= 1'b0;
          acknowledge <= request & ~weight_dropped;
        end
      end
    end
  end

  // Configuration copies, each on a clock of its own
  // The three copies change only on a host write, a COMMIT or a tile start, so
  // each gets a clock gate to keep them still while the engine idles.
  config_t staging;
  config_t committed;
  config_t tile;
  logic staging_write;
  logic staging_clk;
  logic committed_clk;
  logic tile_clk;

  assign staging_write = register_write & (hold_addr >= REG_ORIGIN_X[15:2]) & (hold_addr <= REG_OUT_CFG[15:2]);

  vfe_clock_gate u_staging_gate (
    .clk(core_clk),
    .enable(staging_write | core_rst),
    .scan_en(scan_en),
    .gated_clk(staging_clk)
  );

  vfe_clock_gate u_committed_gate (
    .clk(core_clk),
    .enable((write_commit & hold_wdata[0]) | core_rst),
    .scan_en(scan_en),
    .gated_clk(committed_clk)
  );

  vfe_clock_gate u_tile_gate (
    .clk(core_clk),
    .enable(tile_start | core_rst),
    .scan_en(scan_en),
    .gated_clk(tile_clk)
  );

  always_ff @(posedge staging_clk) begin
    if (core_rst) begin
      staging <= '0;
    end else begin
      if (register_write && hold_addr == REG_ORIGIN_X[15:2]) begin
        staging.origin_x <= hold_wdata[15:0];
      end
      if (register_write && hold_addr == REG_ORIGIN_Y[15:2]) begin
        staging.origin_y <= hold_wdata[15:0];
      end
      if (register_write && hold_addr == REG_ORIGIN_Z[15:2]) begin
        staging.origin_z <= hold_wdata[15:0];
      end
      if (register_write && hold_addr == REG_RECIP_X[15:2]) begin
        staging.recip_x <= hold_wdata[15:0];
      end
      if (register_write && hold_addr == REG_RECIP_Y[15:2]) begin
        staging.recip_y <= hold_wdata[15:0];
      end
      if (register_write && hold_addr == REG_RECIP_Z[15:2]) begin
        staging.recip_z <= hold_wdata[15:0];
      end
      if (register_write && hold_addr == REG_FEAT_SHIFT[15:2]) begin
        staging.feat_shift <= hold_wdata[27:0];
      end
      if (register_write && hold_addr == REG_OUT_CFG[15:2]) begin
        staging.out_shift <= hold_wdata[4:0];
        staging.weight_set <= hold_wdata[10:8];
      end
    end
  end

  // A COMMIT in the cycle of a tile start reaches the next tile
  always_ff @(posedge committed_clk) begin
    if (core_rst) begin
      committed <= '0;
    end else begin
      committed <= staging;
    end
  end

  always_ff @(posedge tile_clk) begin
    if (core_rst) begin
      tile <= '0;
    end else begin
      tile <= committed;
    end
  end

  // Control and status
  logic [2:0] int_enable;
  logic status_done;
  logic status_clamped;
  logic status_saturated;
  logic [31:0] tile_count;
  logic [10:0] last_voxels_q;
  logic [11:0] clamped_points;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      ctrl_run <= 1'b0;
      ctrl_flush <= 1'b0;
      int_enable <= '0;
      abort_flag <= 1'b0;
      status_done <= 1'b0;
      status_saturated <= 1'b0;
      status_clamped <= 1'b0;
      tile_count <= '0;
      last_voxels_q <= '0;
      clamped_points <= '0;
      irq_level <= 1'b0;
    end else begin
      if (tile_start) begin
        tile_count <= tile_count + 1'b1;
      end

      if (write_ctrl) begin
        ctrl_run <= hold_wdata[0];
        ctrl_flush <= hold_wdata[1];
      end else if (flush_clear) begin
        ctrl_flush <= 1'b0;
      end
      if (write_int_enable) begin
        int_enable <= hold_wdata[2:0];
      end

      // Sticky status: a set in the cycle of a clear wins
      if (set_abort) begin
        abort_flag <= 1'b1;
      end else if (write_status && hold_wdata[1]) begin
        abort_flag <= 1'b0;
      end
      if (set_done) begin
        status_done <= 1'b1;
      end else if (write_status && hold_wdata[2]) begin
        status_done <= 1'b0;
      end
      if (set_saturated) begin
        status_saturated <= 1'b1;
      end else if (write_status && hold_wdata[3]) begin
        status_saturated <= 1'b0;
      end
      if (last_voxels_load && clamped_count != '0) begin
        status_clamped <= 1'b1;
      end else if (write_status && hold_wdata[7]) begin
        status_clamped <= 1'b0;
      end
      if (last_voxels_load) begin
        last_voxels_q <= last_voxels;
        clamped_points <= clamped_count;
      end

      irq_level <= (abort_flag & int_enable[0]) | (status_done & int_enable[1])
                 | (status_clamped & int_enable[2]);
    end
  end

  assign cfg_origin_x = tile.origin_x;
  assign cfg_origin_y = tile.origin_y;
  assign cfg_origin_z = tile.origin_z;
  assign cfg_recip_x = tile.recip_x;
  assign cfg_recip_y = tile.recip_y;
  assign cfg_recip_z = tile.recip_z;
  assign cfg_feat_shift = tile.feat_shift;
  assign cfg_out_shift = tile.out_shift;
  assign cfg_weight_set = tile.weight_set;

  // Read data
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (hold_addr)
      REG_ID[15:2]: read_value = ID_VALUE;
      REG_CTRL[15:2]: read_value = {30'd0, ctrl_flush, ctrl_run};
      REG_STATUS[15:2]: read_value = {24'd0, status_clamped, sts_phase, status_saturated, status_done, abort_flag, sts_busy};
      REG_INT_ENABLE[15:2]: read_value = {29'd0, int_enable};
      REG_TILE_COUNT[15:2]: read_value = tile_count;
      REG_LAST_VOXELS[15:2]: read_value = {21'd0, last_voxels_q};
      REG_CLAMPED_POINTS[15:2]: read_value = {20'd0, clamped_points};
      REG_ORIGIN_X[15:2]: read_value = {16'd0, staging.origin_x};
      REG_ORIGIN_Y[15:2]: read_value = {16'd0, staging.origin_y};
      REG_ORIGIN_Z[15:2]: read_value = {16'd0, staging.origin_z};
      REG_RECIP_X[15:2]: read_value = {16'd0, staging.recip_x};
      REG_RECIP_Y[15:2]: read_value = {16'd0, staging.recip_y};
      REG_RECIP_Z[15:2]: read_value = {16'd0, staging.recip_z};
      REG_FEAT_SHIFT[15:2]: read_value = {4'd0, staging.feat_shift};
      REG_OUT_CFG[15:2]: read_value = {21'd0, staging.weight_set, 3'd0, staging.out_shift};
      default: read_value = '0;
    endcase
  end

  // Read holding register, without reset so that a core reset cannot change
  // it while the bridge samples it
  always_ff @(posedge core_clk) begin
    if (start && !(weight_window && weight_allowed)) begin
      hold_rdata <= weight_window ? '0 : read_value;
      hold_error <= weight_window;
    end else if (!core_rst && weight_busy && wgt_ack && request && !weight_dropped) begin
      hold_rdata <= wgt_rdata;
      hold_error <= 1'b0;
    end
  end

endmodule
