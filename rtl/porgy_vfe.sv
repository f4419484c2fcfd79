// Porgy-VFE top level: the front end, point store, pass 2 sequencer,
// crossbar, drain, phase controller and host interface, with the four voxel
// banks and the encoder as partitions. Every top unit except the control
// unit, the input wake flop and the host interface runs on a gated clock.
module porgy_vfe
  import vfe_pkg::*;
(
  input  logic         core_clk,
  input  logic         hclk,
  input  logic         core_rst_n,
  input  logic         hresetn,

  // points in
  input  logic         s_axis_pts_tvalid,
  input  logic         s_axis_pts_tlast,
  input  logic [63:0]  s_axis_pts_tdata,
  output logic         s_axis_pts_tready,

  // voxel features out
  output logic         m_axis_vox_tvalid,
  output logic         m_axis_vox_tlast,
  output logic [127:0] m_axis_vox_tdata,
  output logic [23:0]  m_axis_vox_tuser,
  input  logic         m_axis_vox_tready,

  // registers
  input  logic         ahb_hsel,
  input  logic         ahb_hwrite,
  input  logic         ahb_hready,
  input  logic [15:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic         irq,

  // test
  // scan_in[24:20] feed the top's own chains, which are stitched after placement
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [24:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [24:0]  scan_out
);

  // reset pipeline and its copies
  logic                          reset_sync_n;
  logic                          reset_stage;
  logic                          core_rst;
  logic                          control_rst;
  logic                          input_rst;
  logic                          front_rst;
  logic                          store_rst;
  logic                          xbar_rst;
  logic [BANKS-1:0]              slice_rst;
  logic                          drain_rst;
  logic                          port_rst;

  // clocks
  logic                          front_clk;
  logic                          store_clk;
  logic                          xbar_clk;
  logic                          drain_clk;
  logic                          front_clk_en;
  logic                          store_clk_en;
  logic                          xbar_clk_en;
  logic                          drain_clk_en;

  // host interface
  logic                          tile_start;
  logic [COORD_W-1:0]            cfg_origin_x;
  logic [COORD_W-1:0]            cfg_origin_y;
  logic [COORD_W-1:0]            cfg_origin_z;
  logic [15:0]                   cfg_recip_x;
  logic [15:0]                   cfg_recip_y;
  logic [15:0]                   cfg_recip_z;
  logic [27:0]                   cfg_feat_shift;
  logic [4:0]                    cfg_out_shift;
  logic [2:0]                    cfg_weight_set;
  logic                          ctrl_run;
  logic                          ctrl_flush;
  logic                          flush_clear;
  logic                          abort_flag;
  logic [2:0]                    sts_phase;
  logic                          sts_busy;
  logic                          set_abort;
  logic                          set_done;
  logic                          set_saturated;
  logic [INDEX_W-1:0]            last_voxels;
  logic                          last_voxels_load;
  logic [INDEX_W:0]              clamped_count;
  logic                          host_wgt_req;
  logic                          host_wgt_write;
  logic [9:0]                    host_wgt_addr;
  logic [31:0]                   host_wgt_wdata;
  logic                          host_wgt_ack;
  logic [31:0]                   host_wgt_rdata;

  // front end
  logic                          tile_init;
  logic                          take_points;
  logic                          drop_points;
  logic                          discard;
  logic                          wake;
  logic                          closed;
  logic                          too_many;
  logic                          pending_zero;
  logic                          outstanding_zero;
  logic                          overflow;
  logic [INDEX_W:0]              point_count;
  logic                          queue_pop;
  logic                          pt_valid;
  logic [COORD_W-1:0]            pt_x;
  logic [COORD_W-1:0]            pt_y;
  logic [COORD_W-1:0]            pt_z;
  logic [INTENSITY_W-1:0]        pt_intensity;
  logic [INDEX_W-1:0]            pt_index;
  logic                          key_valid;
  logic [KEY_W-1:0]              key;
  logic [COORD_W-1:0]            key_x;
  logic [COORD_W-1:0]            key_y;
  logic [COORD_W-1:0]            key_z;
  logic [INTENSITY_W-1:0]        key_intensity;
  logic [INDEX_W-1:0]            key_index;
  logic                          insert_valid;
  logic [BANK_W-1:0]             insert_bank;
  logic [98:0]                   insert_data;
  logic                          response_written;
  logic                          write_b_valid;
  logic [INDEX_W-1:0]            write_b_index;
  logic [33:0]                   write_b_data;

  // pass 2
  logic                          pass2_run;
  logic                          issued_all;
  logic                          read_valid;
  logic [INDEX_W-1:0]            read_index;
  logic                          point_valid;
  logic [COORD_W-1:0]            point_x;
  logic [COORD_W-1:0]            point_y;
  logic [COORD_W-1:0]            point_z;
  logic [INTENSITY_W-1:0]        point_intensity;
  logic [BANK_W-1:0]             point_bank;
  logic [SLOT_W-1:0]             point_slot;
  logic                          issue_valid;
  logic [COORD_W-1:0]            issue_x;
  logic [COORD_W-1:0]            issue_y;
  logic [COORD_W-1:0]            issue_z;
  logic [INTENSITY_W-1:0]        issue_intensity;
  logic [BANK_W-1:0]             issue_bank;
  logic [SLOT_W-1:0]             issue_slot;

  // crossbar
  logic                          update_seen;
  logic [BANKS-1:0]              credit;
  logic [BANKS-1:0]              response_valid;
  logic [BANKS-1:0][1:0]         response_kind;
  logic [BANKS-1:0][BEAT_W-1:0]  response_data;
  logic [BANKS-1:0][KEY_W-1:0]   response_key;
  logic [BANKS-1:0]              response_last;
  logic                          mean_valid;
  logic [47:0]                   mean;

  // drain
  logic                          drain_init;
  logic                          drain_run;
  logic                          drain_done;
  logic [INDEX_W-1:0]            voxel_count;
  logic                          drain_valid;
  logic [BANK_W-1:0]             drain_bank;

  // bank ports
  logic [BANKS-1:0]              bank_clk_en;
  logic [BANKS-1:0][2:0]         bank_phase;
  logic [BANKS-1:0]              bank_start;
  logic [BANKS-1:0]              bank_rst_n;
  logic [BANKS-1:0]              bank_busy;
  logic [BANKS-1:0]              bank_done;
  logic [BANKS-1:0]              bank_overflow;
  logic [BANKS-1:0]              req_valid;
  logic [BANKS-1:0][1:0]         req_kind;
  logic [BANKS-1:0][9:0]         req_addr;
  logic [BANKS-1:0][BEAT_W-1:0]  req_data;
  logic [BANKS-1:0]              req_credit;
  logic [BANKS-1:0]              rsp_valid;
  logic [BANKS-1:0][1:0]         rsp_kind;
  logic [BANKS-1:0][BEAT_W-1:0]  rsp_data;
  logic [BANKS-1:0][KEY_W-1:0]   rsp_key;
  logic [BANKS-1:0]              rsp_last;
  logic [BANKS-1:0]              mrd_valid;
  logic [BANKS-1:0][SLOT_W-1:0]  mrd_slot;
  logic [BANKS-1:0]              mrd_rvalid;
  logic [BANKS-1:0][47:0]        mrd_mean;

  // encoder ports
  logic                          enc_clk_en;
  logic [2:0]                    enc_phase;
  logic                          enc_start;
  logic                          enc_rst_n;
  logic                          enc_busy;
  logic                          enc_done;
  logic                          enc_overflow;
  logic [27:0]                   enc_feat_shift;
  logic [4:0]                    enc_out_shift;
  logic [2:0]                    enc_weight_set;
  logic                          upd_valid;
  logic [BANK_W-1:0]             upd_bank;
  logic [9:0]                    upd_addr;
  logic [BEAT_W-1:0]             upd_data;
  logic                          enc_wgt_req;
  logic                          enc_wgt_write;
  logic [9:0]                    enc_wgt_addr;
  logic [31:0]                   enc_wgt_wdata;
  logic                          enc_wgt_ack;
  logic [31:0]                   enc_wgt_rdata;

  // The top's own chains are stitched after placement
  assign scan_out[24:20] = '0;

  // Two plain flops after the synchronizer, so that only a synchronous
  // signal reaches resets, clock gate enables and tready.
  vfe_reset_sync u_reset_sync (
    .clk      (core_clk),
    .rst_in_n (core_rst_n),
    .rst_out_n(reset_sync_n)
  );

  // The last flop of the pipeline is repeated once for each unit, so that no
  // flop drives the resets of the whole die and every copy can be placed with
  // its unit. All copies switch at the same edge as core_rst, two edges after
  // core_rst_n falls, and stay on the ungated clock.
  always_ff @(posedge core_clk) begin
    reset_stage <= ~reset_sync_n;
    core_rst <= reset_stage;
    control_rst <= reset_stage;
    input_rst <= reset_stage;
    front_rst <= reset_stage;
    store_rst <= reset_stage;
    xbar_rst <= reset_stage;
    slice_rst <= {BANKS{reset_stage}};
    drain_rst <= reset_stage;
    port_rst <= reset_stage;
  end

  // unit clock gates
  vfe_clock_gate u_front_gate (
    .clk      (core_clk),
    .enable   (front_clk_en | front_rst),
    .scan_en  (scan_en),
    .gated_clk(front_clk)
  );

  vfe_clock_gate u_store_gate (
    .clk      (core_clk),
    .enable   (store_clk_en | store_rst),
    .scan_en  (scan_en),
    .gated_clk(store_clk)
  );

  vfe_clock_gate u_xbar_gate (
    .clk      (core_clk),
    .enable   (xbar_clk_en | xbar_rst),
    .scan_en  (scan_en),
    .gated_clk(xbar_clk)
  );

  vfe_clock_gate u_drain_gate (
    .clk      (core_clk),
    .enable   (drain_clk_en | drain_rst),
    .scan_en  (scan_en),
    .gated_clk(drain_clk)
  );

  // host interface
  vfe_host_if u_host (
    .hclk            (hclk),
    .hresetn         (hresetn),
    .ahb_hsel        (ahb_hsel),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hready      (ahb_hready),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hsize       (ahb_hsize),
    .ahb_hburst      (ahb_hburst),
    .ahb_hprot       (ahb_hprot),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .irq             (irq),
    .core_clk        (core_clk),
    .core_rst        (core_rst),
    .scan_en         (scan_en),
    .tile_start      (tile_start),
    .cfg_origin_x    (cfg_origin_x),
    .cfg_origin_y    (cfg_origin_y),
    .cfg_origin_z    (cfg_origin_z),
    .cfg_recip_x     (cfg_recip_x),
    .cfg_recip_y     (cfg_recip_y),
    .cfg_recip_z     (cfg_recip_z),
    .cfg_feat_shift  (cfg_feat_shift),
    .cfg_out_shift   (cfg_out_shift),
    .cfg_weight_set  (cfg_weight_set),
    .ctrl_run        (ctrl_run),
    .ctrl_flush      (ctrl_flush),
    .flush_clear     (flush_clear),
    .abort_flag      (abort_flag),
    .sts_phase       (sts_phase),
    .sts_busy        (sts_busy),
    .set_abort       (set_abort),
    .set_done        (set_done),
    .set_saturated   (set_saturated),
    .last_voxels     (last_voxels),
    .last_voxels_load(last_voxels_load),
    .clamped_count   (clamped_count),
    .wgt_req         (host_wgt_req),
    .wgt_write       (host_wgt_write),
    .wgt_addr        (host_wgt_addr),
    .wgt_wdata       (host_wgt_wdata),
    .wgt_ack         (host_wgt_ack),
    .wgt_rdata       (host_wgt_rdata)
  );

  // phase controller
  vfe_control u_control (
    .clk             (core_clk),
    .rst             (control_rst),
    .ctrl_run        (ctrl_run),
    .ctrl_flush      (ctrl_flush),
    .abort_flag      (abort_flag),
    .tile_start      (tile_start),
    .flush_clear     (flush_clear),
    .set_abort       (set_abort),
    .set_done        (set_done),
    .set_saturated   (set_saturated),
    .last_voxels     (last_voxels),
    .last_voxels_load(last_voxels_load),
    .sts_phase       (sts_phase),
    .sts_busy        (sts_busy),
    .host_wgt_req    (host_wgt_req),
    .host_wgt_write  (host_wgt_write),
    .host_wgt_addr   (host_wgt_addr),
    .host_wgt_wdata  (host_wgt_wdata),
    .host_wgt_ack    (host_wgt_ack),
    .host_wgt_rdata  (host_wgt_rdata),
    .host_feat_shift (cfg_feat_shift),
    .host_out_shift  (cfg_out_shift),
    .host_weight_set (cfg_weight_set),
    .wake            (wake),
    .closed          (closed),
    .too_many        (too_many),
    .pending_zero    (pending_zero),
    .outstanding_zero(outstanding_zero),
    .overflow        (overflow),
    .tile_init       (tile_init),
    .take_points     (take_points),
    .drop_points     (drop_points),
    .discard         (discard),
    .issued_all      (issued_all),
    .update_seen     (update_seen),
    .drain_done      (drain_done),
    .voxel_count     (voxel_count),
    .pass2_run       (pass2_run),
    .drain_init      (drain_init),
    .drain_run       (drain_run),
    .front_clk_en    (front_clk_en),
    .store_clk_en    (store_clk_en),
    .xbar_clk_en     (xbar_clk_en),
    .drain_clk_en    (drain_clk_en),
    .bank_clk_en     (bank_clk_en),
    .bank_phase      (bank_phase),
    .bank_start      (bank_start),
    .bank_rst_n      (bank_rst_n),
    .bank_busy       (bank_busy),
    .bank_done       (bank_done),
    .bank_overflow   (bank_overflow),
    .enc_clk_en      (enc_clk_en),
    .enc_phase       (enc_phase),
    .enc_start       (enc_start),
    .enc_rst_n       (enc_rst_n),
    .enc_busy        (enc_busy),
    .enc_done        (enc_done),
    .enc_overflow    (enc_overflow),
    .enc_feat_shift  (enc_feat_shift),
    .enc_out_shift   (enc_out_shift),
    .enc_weight_set  (enc_weight_set),
    .enc_wgt_req     (enc_wgt_req),
    .enc_wgt_write   (enc_wgt_write),
    .enc_wgt_addr    (enc_wgt_addr),
    .enc_wgt_wdata   (enc_wgt_wdata),
    .enc_wgt_ack     (enc_wgt_ack),
    .enc_wgt_rdata   (enc_wgt_rdata)
  );

  // front end
  vfe_input u_input (
    .core_clk         (core_clk),
    .clk              (front_clk),
    .rst              (input_rst),
    .s_axis_pts_tvalid(s_axis_pts_tvalid),
    .s_axis_pts_tlast (s_axis_pts_tlast),
    .s_axis_pts_tdata (s_axis_pts_tdata),
    .s_axis_pts_tready(s_axis_pts_tready),
    .tile_init        (tile_init),
    .take_points      (take_points),
    .drop_points      (drop_points),
    .wake             (wake),
    .closed           (closed),
    .too_many         (too_many),
    .pending_zero     (pending_zero),
    .point_count      (point_count),
    .queue_pop        (queue_pop),
    .pt_valid         (pt_valid),
    .pt_x             (pt_x),
    .pt_y             (pt_y),
    .pt_z             (pt_z),
    .pt_intensity     (pt_intensity),
    .pt_index         (pt_index)
  );

  vfe_quantizer u_quantizer (
    .clk          (front_clk),
    .rst          (front_rst),
    .tile_init    (tile_init),
    .cfg_origin_x (cfg_origin_x),
    .cfg_origin_y (cfg_origin_y),
    .cfg_origin_z (cfg_origin_z),
    .cfg_recip_x  (cfg_recip_x),
    .cfg_recip_y  (cfg_recip_y),
    .cfg_recip_z  (cfg_recip_z),
    .pt_valid     (pt_valid),
    .pt_x         (pt_x),
    .pt_y         (pt_y),
    .pt_z         (pt_z),
    .pt_intensity (pt_intensity),
    .pt_index     (pt_index),
    .key_valid    (key_valid),
    .key          (key),
    .key_x        (key_x),
    .key_y        (key_y),
    .key_z        (key_z),
    .key_intensity(key_intensity),
    .key_index    (key_index),
    .clamped_count(clamped_count)
  );

  vfe_insert_queue u_insert_queue (
    .clk             (front_clk),
    .rst             (front_rst),
    .tile_init       (tile_init),
    .discard         (discard),
    .queue_pop       (queue_pop),
    .outstanding_zero(outstanding_zero),
    .key_valid       (key_valid),
    .key             (key),
    .key_x           (key_x),
    .key_y           (key_y),
    .key_z           (key_z),
    .key_intensity   (key_intensity),
    .key_index       (key_index),
    .credit_return   (credit),
    .response_written(response_written),
    .insert_valid    (insert_valid),
    .insert_bank     (insert_bank),
    .insert_data     (insert_data)
  );

  vfe_response_buffer u_response_buffer (
    .clk             (front_clk),
    .rst             (front_rst),
    .tile_init       (tile_init),
    .overflow        (overflow),
    .response_written(response_written),
    .rsp_valid       (response_valid),
    .rsp_kind        (response_kind),
    .rsp_data        (response_data),
    .write_valid     (write_b_valid),
    .write_index     (write_b_index),
    .write_data      (write_b_data)
  );

  // point store and pass 2
  vfe_point_store u_point_store (
    .clk            (store_clk),
    .rst            (store_rst),
    .write_a_valid  (insert_valid),
    .write_a_index  (insert_data[98:88]),
    .write_a_data   (insert_data[63:32]),
    .write_b_valid  (write_b_valid),
    .write_b_index  (write_b_index),
    .write_b_data   (write_b_data),
    .read_valid     (read_valid),
    .read_index     (read_index),
    .point_valid    (point_valid),
    .point_x        (point_x),
    .point_y        (point_y),
    .point_z        (point_z),
    .point_intensity(point_intensity),
    .point_bank     (point_bank),
    .point_slot     (point_slot)
  );

  vfe_pass2_seq u_pass2_seq (
    .clk            (store_clk),
    .rst            (store_rst),
    .tile_init      (tile_init),
    .run            (pass2_run),
    .point_count    (point_count),
    .issued_all     (issued_all),
    .read_valid     (read_valid),
    .read_index     (read_index),
    .point_valid    (point_valid),
    .point_x        (point_x),
    .point_y        (point_y),
    .point_z        (point_z),
    .point_intensity(point_intensity),
    .point_bank     (point_bank),
    .point_slot     (point_slot),
    .issue_valid    (issue_valid),
    .issue_x        (issue_x),
    .issue_y        (issue_y),
    .issue_z        (issue_z),
    .issue_intensity(issue_intensity),
    .issue_bank     (issue_bank),
    .issue_slot     (issue_slot)
  );

  // crossbar
  vfe_xbar u_xbar (
    .clk           (xbar_clk),
    .rst           (xbar_rst),
    .slice_rst     (slice_rst),
    .insert_valid  (insert_valid),
    .insert_bank   (insert_bank),
    .insert_data   (insert_data),
    .update_valid  (upd_valid),
    .update_bank   (upd_bank),
    .update_addr   (upd_addr),
    .update_data   (upd_data),
    .drain_valid   (drain_valid),
    .drain_bank    (drain_bank),
    .issue_valid   (issue_valid),
    .issue_bank    (issue_bank),
    .issue_slot    (issue_slot),
    .update_seen   (update_seen),
    .req_valid     (req_valid),
    .req_kind      (req_kind),
    .req_addr      (req_addr),
    .req_data      (req_data),
    .req_credit    (req_credit),
    .rsp_valid     (rsp_valid),
    .rsp_kind      (rsp_kind),
    .rsp_data      (rsp_data),
    .rsp_key       (rsp_key),
    .rsp_last      (rsp_last),
    .mrd_valid     (mrd_valid),
    .mrd_slot      (mrd_slot),
    .mrd_rvalid    (mrd_rvalid),
    .mrd_mean      (mrd_mean),
    .credit        (credit),
    .response_valid(response_valid),
    .response_kind (response_kind),
    .response_data (response_data),
    .response_key  (response_key),
    .response_last (response_last),
    .mean_valid    (mean_valid),
    .mean          (mean)
  );

  // drain
  vfe_drain u_drain (
    .clk              (drain_clk),
    .rst              (drain_rst),
    .port_rst         (port_rst),
    .init             (drain_init),
    .run              (drain_run),
    .done             (drain_done),
    .voxel_count      (voxel_count),
    .drain_valid      (drain_valid),
    .drain_bank       (drain_bank),
    .credit           (credit),
    .response_valid   (response_valid),
    .response_kind    (response_kind),
    .response_data    (response_data),
    .response_key     (response_key),
    .response_last    (response_last),
    .m_axis_vox_tvalid(m_axis_vox_tvalid),
    .m_axis_vox_tlast (m_axis_vox_tlast),
    .m_axis_vox_tdata (m_axis_vox_tdata),
    .m_axis_vox_tuser (m_axis_vox_tuser),
    .m_axis_vox_tready(m_axis_vox_tready)
  );

  // Partition chains run straight from scan_in to scan_out
  /* verilator lint_off PINCONNECTEMPTY */

  // voxel banks
  vfe_bank u_bank0 (
    .core_clk    (core_clk),
    .core_rst_n  (bank_rst_n[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3:0]),
    .scan_out    (scan_out[3:0]),
    .ctl_clk_en  (bank_clk_en[0]),
    .ctl_phase   (bank_phase[0]),
    .ctl_start   (bank_start[0]),
    .sts_busy    (bank_busy[0]),
    .sts_done    (bank_done[0]),
    .sts_overflow(bank_overflow[0]),
    .req_valid   (req_valid[0]),
    .req_kind    (req_kind[0]),
    .req_addr    (req_addr[0]),
    .req_data    (req_data[0]),
    .req_credit  (req_credit[0]),
    .rsp_valid   (rsp_valid[0]),
    .rsp_kind    (rsp_kind[0]),
    .rsp_data    (rsp_data[0]),
    .rsp_key     (rsp_key[0]),
    .rsp_last    (rsp_last[0]),
    .mrd_valid   (mrd_valid[0]),
    .mrd_slot    (mrd_slot[0]),
    .mrd_rvalid  (mrd_rvalid[0]),
    .mrd_mean    (mrd_mean[0])
  );

  vfe_bank u_bank1 (
    .core_clk    (core_clk),
    .core_rst_n  (bank_rst_n[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:4]),
    .scan_out    (scan_out[7:4]),
    .ctl_clk_en  (bank_clk_en[1]),
    .ctl_phase   (bank_phase[1]),
    .ctl_start   (bank_start[1]),
    .sts_busy    (bank_busy[1]),
    .sts_done    (bank_done[1]),
    .sts_overflow(bank_overflow[1]),
    .req_valid   (req_valid[1]),
    .req_kind    (req_kind[1]),
    .req_addr    (req_addr[1]),
    .req_data    (req_data[1]),
    .req_credit  (req_credit[1]),
    .rsp_valid   (rsp_valid[1]),
    .rsp_kind    (rsp_kind[1]),
    .rsp_data    (rsp_data[1]),
    .rsp_key     (rsp_key[1]),
    .rsp_last    (rsp_last[1]),
    .mrd_valid   (mrd_valid[1]),
    .mrd_slot    (mrd_slot[1]),
    .mrd_rvalid  (mrd_rvalid[1]),
    .mrd_mean    (mrd_mean[1])
  );

  vfe_bank u_bank2 (
    .core_clk    (core_clk),
    .core_rst_n  (bank_rst_n[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[11:8]),
    .scan_out    (scan_out[11:8]),
    .ctl_clk_en  (bank_clk_en[2]),
    .ctl_phase   (bank_phase[2]),
    .ctl_start   (bank_start[2]),
    .sts_busy    (bank_busy[2]),
    .sts_done    (bank_done[2]),
    .sts_overflow(bank_overflow[2]),
    .req_valid   (req_valid[2]),
    .req_kind    (req_kind[2]),
    .req_addr    (req_addr[2]),
    .req_data    (req_data[2]),
    .req_credit  (req_credit[2]),
    .rsp_valid   (rsp_valid[2]),
    .rsp_kind    (rsp_kind[2]),
    .rsp_data    (rsp_data[2]),
    .rsp_key     (rsp_key[2]),
    .rsp_last    (rsp_last[2]),
    .mrd_valid   (mrd_valid[2]),
    .mrd_slot    (mrd_slot[2]),
    .mrd_rvalid  (mrd_rvalid[2]),
    .mrd_mean    (mrd_mean[2])
  );

  vfe_bank u_bank3 (
    .core_clk    (core_clk),
    .core_rst_n  (bank_rst_n[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[15:12]),
    .scan_out    (scan_out[15:12]),
    .ctl_clk_en  (bank_clk_en[3]),
    .ctl_phase   (bank_phase[3]),
    .ctl_start   (bank_start[3]),
    .sts_busy    (bank_busy[3]),
    .sts_done    (bank_done[3]),
    .sts_overflow(bank_overflow[3]),
    .req_valid   (req_valid[3]),
    .req_kind    (req_kind[3]),
    .req_addr    (req_addr[3]),
    .req_data    (req_data[3]),
    .req_credit  (req_credit[3]),
    .rsp_valid   (rsp_valid[3]),
    .rsp_kind    (rsp_kind[3]),
    .rsp_data    (rsp_data[3]),
    .rsp_key     (rsp_key[3]),
    .rsp_last    (rsp_last[3]),
    .mrd_valid   (mrd_valid[3]),
    .mrd_slot    (mrd_slot[3]),
    .mrd_rvalid  (mrd_rvalid[3]),
    .mrd_mean    (mrd_mean[3])
  );

  // encoder
  vfe_encoder u_encoder (
    .core_clk      (core_clk),
    .core_rst_n    (enc_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[19:16]),
    .scan_out      (scan_out[19:16]),
    .ctl_clk_en    (enc_clk_en),
    .ctl_phase     (enc_phase),
    .ctl_start     (enc_start),
    .sts_busy      (enc_busy),
    .sts_done      (enc_done),
    .sts_overflow  (enc_overflow),
    .cfg_feat_shift(enc_feat_shift),
    .cfg_out_shift (enc_out_shift),
    .cfg_weight_set(enc_weight_set),
    .pnt_valid     (issue_valid),
    .pnt_x         (issue_x),
    .pnt_y         (issue_y),
    .pnt_z         (issue_z),
    .pnt_intensity (issue_intensity),
    .pnt_bank      (issue_bank),
    .pnt_slot      (issue_slot),
    .mean_valid    (mean_valid),
    .mean_x        (mean[15:0]),
    .mean_y        (mean[31:16]),
    .mean_z        (mean[47:32]),
    .upd_valid     (upd_valid),
    .upd_bank      (upd_bank),
    .upd_addr      (upd_addr),
    .upd_data      (upd_data),
    .wgt_req       (enc_wgt_req),
    .wgt_write     (enc_wgt_write),
    .wgt_addr      (enc_wgt_addr),
    .wgt_wdata     (enc_wgt_wdata),
    .wgt_ack       (enc_wgt_ack),
    .wgt_rdata     (enc_wgt_rdata)
  );

  /* verilator lint_on PINCONNECTEMPTY */

endmodule
