// Voxel bank partition: directory, accumulator and four feature macros of one
// bank, with the port registers, the root clock gate and the reset register.
// Inserts and drain requests wait in the credit queue and pass the directory
// one at a time; updates and mean reads go straight from their port registers
// to the feature macros and the accumulator.
module vfe_bank
  import vfe_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic scan_en,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out,
  input  logic ctl_clk_en,
  input  logic [2:0] ctl_phase,
  input  logic ctl_start,
  output logic sts_busy,
  output logic sts_done,
  output logic sts_overflow,
  input  logic req_valid,
  input  logic [1:0] req_kind,
  input  logic [9:0] req_addr,
  input  logic [BEAT_W-1:0] req_data,
  output logic req_credit,
  output logic rsp_valid,
  output logic [1:0] rsp_kind,
  output logic [BEAT_W-1:0] rsp_data,
  output logic [KEY_W-1:0] rsp_key,
  output logic rsp_last,
  input  logic mrd_valid,
  input  logic [SLOT_W-1:0] mrd_slot,
  output logic mrd_rvalid,
  output logic [3*COORD_W-1:0] mrd_mean
);

  localparam int QUEUE_W = 100;
  localparam int FEATURE_MACROS = CHANNELS / (BEAT_W / COORD_W);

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

  // Scan chains are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] scan_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_unused = scan_in;
  assign scan_out = '0;

  // Input port registers
  logic [2:0] phase_q;
  logic start_q;
  logic req_valid_q;
  logic [1:0] req_kind_q;
  logic [9:0] req_addr_q;
  logic [BEAT_W-1:0] req_data_q;
  logic mrd_valid_q;
  logic [SLOT_W-1:0] mrd_slot_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase_q <= '0;
      start_q <= 1'b0;
      req_valid_q <= 1'b0;
      req_kind_q <= '0;
      req_addr_q <= '0;
      req_data_q <= '0;
      mrd_valid_q <= 1'b0;
      mrd_slot_q <= '0;
    end else begin
      phase_q <= ctl_phase;
      start_q <= ctl_start;
      req_valid_q <= req_valid;
      req_kind_q <= req_kind;
      req_addr_q <= req_addr;
      req_data_q <= req_data;
      mrd_valid_q <= mrd_valid;
      mrd_slot_q <= mrd_slot;
    end
  end

  logic sweep_start;
  logic clear_start;

  assign sweep_start = start_q && phase_q == PHASE_SWEEP;
  assign clear_start = start_q && phase_q == PHASE_CLEAR;

  // Request queue
  logic queue_push;
  logic [QUEUE_W-1:0] queue_head;
  logic head_valid;
  logic head_pop;

  assign queue_push = req_valid_q && (req_kind_q == REQ_INSERT || req_kind_q == REQ_DRAIN_NEXT);

  vfe_bank_queue #(
    .WIDTH(QUEUE_W)
  ) u_queue (
    .clk(clk),
    .rst(rst),
    .push(queue_push),
    .push_data({req_kind_q == REQ_DRAIN_NEXT, req_data_q[98:0]}),
    .pop(head_pop),
    .head_valid(head_valid),
    .head_data(queue_head)
  );

  // Directory
  logic pipe_idle;
  logic clear_done;
  logic held_flush;
  logic hand_valid;
  logic [SLOT_W-1:0] hand_slot;
  logic hand_new;
  logic hand_overflow;
  logic [66:0] hand_point;
  logic hand_pop;
  logic sweep_active;
  logic sweep_slot_valid;
  logic [SLOT_W-1:0] sweep_slot;
  logic sweep_end;
  logic sweep_take;
  logic [3:0] drain_read;
  logic [SLOT_W-1:0] drain_slot;
  logic [3:0] drain_beat;
  logic drain_empty;
  logic [KEY_W-1:0] drain_key;
  logic directory_busy;

  vfe_bank_directory u_directory (
    .clk(clk),
    .rst(rst),
    .phase(phase_q),
    .head_valid(head_valid),
    .head_drain(queue_head[QUEUE_W-1]),
    .head_data(queue_head[98:0]),
    .head_pop(head_pop),
    .sweep_start(sweep_start),
    .clear_start(clear_start),
    .pipe_idle(pipe_idle),
    .clear_done(clear_done),
    .held_flush(held_flush),
    .hand_valid(hand_valid),
    .hand_slot(hand_slot),
    .hand_new(hand_new),
    .hand_overflow(hand_overflow),
    .hand_point(hand_point),
    .hand_pop(hand_pop),
    .sweep_active(sweep_active),
    .sweep_slot_valid(sweep_slot_valid),
    .sweep_slot(sweep_slot),
    .sweep_end(sweep_end),
    .sweep_take(sweep_take),
    .drain_read(drain_read),
    .drain_slot(drain_slot),
    .drain_beat(drain_beat),
    .drain_empty(drain_empty),
    .drain_key(drain_key),
    .busy(directory_busy)
  );

  // Accumulator
  logic zero_valid;
  logic [SLOT_W-1:0] zero_slot;
  logic done_valid;
  logic [SLOT_W-1:0] done_slot;
  logic done_overflow;
  logic [66:0] done_point;
  logic sweep_done;
  logic [3*COORD_W-1:0] mean_data;
  logic accumulator_busy;

  vfe_bank_accumulator u_accumulator (
    .clk(clk),
    .rst(rst),
    .hand_valid(hand_valid),
    .hand_slot(hand_slot),
    .hand_new(hand_new),
    .hand_overflow(hand_overflow),
    .hand_point(hand_point),
    .hand_pop(hand_pop),
    .held_flush(held_flush),
    .pipe_idle(pipe_idle),
    .zero_valid(zero_valid),
    .zero_slot(zero_slot),
    .done_valid(done_valid),
    .done_slot(done_slot),
    .done_overflow(done_overflow),
    .done_point(done_point),
    .sweep_active(sweep_active),
    .sweep_slot_valid(sweep_slot_valid),
    .sweep_slot(sweep_slot),
    .sweep_end(sweep_end),
    .sweep_take(sweep_take),
    .sweep_done(sweep_done),
    .mean_read(mrd_valid_q),
    .mean_slot(mrd_slot_q),
    .mean_data(mean_data),
    .busy(accumulator_busy)
  );

  // Feature macros
  logic [BEAT_W-1:0] feature_data [FEATURE_MACROS];
  logic [FEATURE_MACROS-1:0] feature_busy;

  for (genvar m = 0; m < FEATURE_MACROS; m++) begin : g_feature
    vfe_bank_feature u_feature (
      .clk(clk),
      .rst(rst),
      .update_valid(req_valid_q && req_kind_q == REQ_UPDATE && req_addr_q[9:8] == MACRO_W'(m)),
      .update_slot(req_addr_q[7:0]),
      .update_data(req_data_q),
      .zero_valid(zero_valid),
      .zero_slot(zero_slot),
      .drain_read(drain_read[m]),
      .drain_slot(drain_slot),
      .read_data(feature_data[m]),
      .busy(feature_busy[m])
    );
  end

  // Response port register
  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_valid <= 1'b0;
      rsp_kind <= '0;
      rsp_data <= '0;
      rsp_key <= '0;
      rsp_last <= 1'b0;
    end else begin
      rsp_valid <= 1'b0;
      rsp_last <= 1'b0;
      if (drain_beat != '0) begin
        rsp_valid <= 1'b1;
        rsp_kind <= RSP_DRAIN_BEAT;
        rsp_last <= drain_beat[3];
        for (int m = 0; m < FEATURE_MACROS; m++) begin
          if (drain_beat[m]) begin
            rsp_data <= feature_data[m];
          end
        end
        if (drain_beat[0]) begin
          rsp_key <= drain_key;
        end
      end else if (drain_empty) begin
        rsp_valid <= 1'b1;
        rsp_kind <= RSP_DRAIN_EMPTY;
        rsp_data <= '0;
      end else if (done_valid) begin
        rsp_valid <= 1'b1;
        rsp_kind <= RSP_INSERT_DONE;
        rsp_data <= {52'd0, done_overflow, done_slot, done_point};
      end
    end
  end

  // Mean read: macro address at the next edge, data registered at the one after
  logic mrd_read_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      mrd_read_q <= 1'b0;
      mrd_rvalid <= 1'b0;
      mrd_mean <= '0;
    end else begin
      mrd_read_q <= mrd_valid_q;
      mrd_rvalid <= mrd_read_q;
      if (mrd_read_q) begin
        mrd_mean <= mean_data;
      end
    end
  end

  // Credits and status
  logic busy_next;

  assign busy_next = head_valid || req_valid_q || start_q || directory_busy || accumulator_busy
                     || feature_busy != '0 || mrd_valid_q || mrd_read_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      req_credit <= 1'b0;
      sts_busy <= 1'b0;
      sts_done <= 1'b0;
      sts_overflow <= 1'b0;
    end else begin
      req_credit <= head_pop;
      sts_busy <= busy_next;
      sts_done <= clear_done || sweep_done;
      if (done_valid && done_overflow) begin
        sts_overflow <= 1'b1;
      end else if (clear_start) begin
        sts_overflow <= 1'b0;
      end
    end
  end

endmodule
