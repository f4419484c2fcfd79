// Host interface: AHB bridge on hclk, register file on the core clock, and the
// synchronizers between them
module vfe_host_if
  import vfe_pkg::*;
(
  input  logic hclk,
  input  logic hresetn,
  input  logic ahb_hsel,
  input  logic ahb_hwrite,
  input  logic ahb_hready,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0] ahb_htrans,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0] ahb_hsize,
  input  logic [2:0] ahb_hburst,
  input  logic [3:0] ahb_hprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] ahb_hwdata,
  output logic [31:0] ahb_hrdata,
  output logic ahb_hreadyout,
  output logic ahb_hresp,
  output logic irq,
  input  logic core_clk,
  input  logic core_rst,
  input  logic scan_en,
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

  logic request;
  logic request_core;
  logic acknowledge;
  logic acknowledge_host;
  logic core_in_reset;
  logic irq_level;
  logic [13:0] hold_addr;
  logic hold_write;
  logic [31:0] hold_wdata;
  logic [31:0] hold_rdata;
  logic hold_error;

  vfe_ahb_bridge u_bridge (
    .hclk(hclk),
    .hresetn(hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hready(ahb_hready),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .request(request),
    .hold_addr(hold_addr),
    .hold_write(hold_write),
    .hold_wdata(hold_wdata),
    .acknowledge(acknowledge_host),
    .core_in_reset(core_in_reset),
    .core_rdata(hold_rdata),
    .core_error(hold_error)
  );

  // Crossings into the core domain
  vfe_sync2 u_request_sync (
    .clk(core_clk),
    .d(request),
    .q(request_core)
  );

  // Crossings into the hclk domain
  vfe_sync2 u_acknowledge_sync (
    .clk(hclk),
    .d(acknowledge),
    .q(acknowledge_host)
  );

  vfe_sync2 u_reset_sync (
    .clk(hclk),
    .d(core_rst),
    .q(core_in_reset)
  );

  vfe_sync2 u_irq_sync (
    .clk(hclk),
    .d(irq_level),
    .q(irq)
  );

  vfe_regs u_regs (
    .core_clk(core_clk),
    .core_rst(core_rst),
    .scan_en(scan_en),
    .request(request_core),
    .hold_addr(hold_addr),
    .hold_write(hold_write),
    .hold_wdata(hold_wdata),
    .acknowledge(acknowledge),
    .hold_rdata(hold_rdata),
    .hold_error(hold_error),
    .irq_level(irq_level),
    .tile_start(tile_start),
    .cfg_origin_x(cfg_origin_x),
    .cfg_origin_y(cfg_origin_y),
    .cfg_origin_z(cfg_origin_z),
    .cfg_recip_x(cfg_recip_x),
    .cfg_recip_y(cfg_recip_y),
    .cfg_recip_z(cfg_recip_z),
    .cfg_feat_shift(cfg_feat_shift),
    .cfg_out_shift(cfg_out_shift),
    .cfg_weight_set(cfg_weight_set),
    .ctrl_run(ctrl_run),
    .ctrl_flush(ctrl_flush),
    .flush_clear(flush_clear),
    .abort_flag(abort_flag),
    .sts_phase(sts_phase),
    .sts_busy(sts_busy),
    .set_abort(set_abort),
    .set_done(set_done),
    .set_saturated(set_saturated),
    .last_voxels(last_voxels),
    .last_voxels_load(last_voxels_load),
    .clamped_count(clamped_count),
    .wgt_req(wgt_req),
    .wgt_write(wgt_write),
    .wgt_addr(wgt_addr),
    .wgt_wdata(wgt_wdata),
    .wgt_ack(wgt_ack),
    .wgt_rdata(wgt_rdata)
  );

endmodule
