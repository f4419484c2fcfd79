// Four-state reset check: no control port of the top or a partition is unknown after reset
`timescale 1ns/1ps

`define LOOK_BANK(index) \
  look("u_bank``index.ctl_clk_en", dut.u_bank``index.ctl_clk_en); \
  look("u_bank``index.ctl_phase", dut.u_bank``index.ctl_phase); \
  look("u_bank``index.ctl_start", dut.u_bank``index.ctl_start); \
  look("u_bank``index.sts_busy", dut.u_bank``index.sts_busy); \
  look("u_bank``index.sts_done", dut.u_bank``index.sts_done); \
  look("u_bank``index.sts_overflow", dut.u_bank``index.sts_overflow); \
  look("u_bank``index.req_valid", dut.u_bank``index.req_valid); \
  look("u_bank``index.req_credit", dut.u_bank``index.req_credit); \
  look("u_bank``index.rsp_valid", dut.u_bank``index.rsp_valid); \
  look("u_bank``index.mrd_valid", dut.u_bank``index.mrd_valid); \
  look("u_bank``index.mrd_rvalid", dut.u_bank``index.mrd_rvalid)

module reset_x_tb;

  localparam real CORE_HALF_NS = 0.5;
  localparam real HCLK_HALF_NS = 1.25;
  localparam int CORE_RESET_CYCLES = 32;
  localparam int AHB_RESET_CYCLES = 2;
  localparam int SETTLE_CYCLES = 300;
  localparam int WATCH_CYCLES = 300;

  logic         core_clk = 1'b0;
  logic         hclk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         hresetn = 1'b0;
  logic         s_axis_pts_tvalid = 1'b0;
  logic         s_axis_pts_tlast = 1'b0;
  logic [63:0]  s_axis_pts_tdata = '0;
  logic         s_axis_pts_tready;
  logic         m_axis_vox_tvalid;
  logic         m_axis_vox_tlast;
  logic [127:0] m_axis_vox_tdata;
  logic [23:0]  m_axis_vox_tuser;
  logic         m_axis_vox_tready = 1'b1;
  logic         ahb_hsel = 1'b0;
  logic         ahb_hwrite = 1'b0;
  logic         ahb_hready = 1'b1;
  logic [15:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [2:0]   ahb_hburst = 3'd0;
  logic [3:0]   ahb_hprot = 4'd0;
  logic [31:0]  ahb_hwdata = '0;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         irq;
  logic         scan_en = 1'b0;
  logic [24:0]  scan_in = '0;
  logic [24:0]  scan_out;

  porgy_vfe dut (.*);

  // clocks from time zero, hclk off the core clock's edges
  always #(CORE_HALF_NS) core_clk = ~core_clk;

  initial begin
    #0.3;
    forever #(HCLK_HALF_NS) hclk = ~hclk;
  end

  // watched ports
  int    unknown;
  int    looked;
  bit    verbose;
  string first_unknown;

  task automatic look(string name, logic [2:0] value);
    looked++;
    if ($isunknown(value)) begin
      unknown++;
      if (first_unknown == "")
        first_unknown = name;
      if (verbose)
        $display("unknown at %0t: %s = %b", $time, name, value);
    end
  endtask

  task automatic look_all();
    unknown = 0;
    looked = 0;
    first_unknown = "";

    look("s_axis_pts_tready", s_axis_pts_tready);
    look("m_axis_vox_tvalid", m_axis_vox_tvalid);
    look("m_axis_vox_tlast", m_axis_vox_tlast);
    look("ahb_hreadyout", ahb_hreadyout);
    look("ahb_hresp", ahb_hresp);
    look("irq", irq);

    `LOOK_BANK(0);
    `LOOK_BANK(1);
    `LOOK_BANK(2);
    `LOOK_BANK(3);

    look("u_encoder.ctl_clk_en", dut.u_encoder.ctl_clk_en);
    look("u_encoder.ctl_phase", dut.u_encoder.ctl_phase);
    look("u_encoder.ctl_start", dut.u_encoder.ctl_start);
    look("u_encoder.sts_busy", dut.u_encoder.sts_busy);
    look("u_encoder.sts_done", dut.u_encoder.sts_done);
    look("u_encoder.sts_overflow", dut.u_encoder.sts_overflow);
    look("u_encoder.pnt_valid", dut.u_encoder.pnt_valid);
    look("u_encoder.mean_valid", dut.u_encoder.mean_valid);
    look("u_encoder.upd_valid", dut.u_encoder.upd_valid);
    look("u_encoder.wgt_req", dut.u_encoder.wgt_req);
    look("u_encoder.wgt_ack", dut.u_encoder.wgt_ack);
  endtask

  // resets at their minimum lengths
  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    #0.2;
    core_rst_n = 1'b1;
  end

  initial begin
    repeat (AHB_RESET_CYCLES) @(posedge hclk);
    #0.2;
    hresetn = 1'b1;
  end

  // Every port is sampled at the core clock's falling edge, away from both
  // clocks' rising edges. Cycles count from time zero.
  int    unknown_at_start;
  int    last_unknown_cycle;
  int    failures;
  int    failed_cycle;
  int    failed_count;
  string failed_name;

  initial begin
    last_unknown_cycle = -1;
    failures = 0;

    for (int cycle = 0; cycle < CORE_RESET_CYCLES + SETTLE_CYCLES + WATCH_CYCLES; cycle++) begin
      @(negedge core_clk);
      verbose = cycle >= CORE_RESET_CYCLES + SETTLE_CYCLES && failures == 0;
      look_all();
      if (cycle == 0)
        unknown_at_start = unknown;
      if (unknown > 0) begin
        last_unknown_cycle = cycle;
        if (cycle >= CORE_RESET_CYCLES + SETTLE_CYCLES && failures++ == 0) begin
          failed_cycle = cycle;
          failed_count = unknown;
          failed_name = first_unknown;
        end
      end
    end

    // A start with nothing unknown would prove nothing.
    if (unknown_at_start == 0) begin
      $display("CHECK reset_x FAIL - no control port was unknown at the start, so the run did not start from X");
      $error("no unknown start state");
    end else if (failures == 0) begin
      $display("CHECK reset_x PASS 0 unknown of %0d control ports after cycle %0d (%0d unknown at the start, all known from cycle %0d, core reset released at cycle %0d)",
               looked, CORE_RESET_CYCLES + SETTLE_CYCLES, unknown_at_start, last_unknown_cycle + 1, CORE_RESET_CYCLES);
    end else begin
      $display("CHECK reset_x FAIL %0d unknown of %0d control ports at cycle %0d, %0d cycles after core reset release (first: %s)",
               failed_count, looked, failed_cycle, failed_cycle - CORE_RESET_CYCLES, failed_name);
      $error("control ports unknown after reset");
    end
    $finish;
  end

endmodule
