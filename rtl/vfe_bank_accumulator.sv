// Accumulator of one bank: coordinate sums and point count per slot, the
// sweep that turns them into means, and the mean read port.
// An insert reads its row (A0), captures the read data (A1), adds the point
// into the held row register (A2) and writes that register back (A3). Inserts
// enter at most every other cycle and never while a write is due, so only the
// insert just ahead can still have its write outstanding; its result is then
// taken from the held row instead of the stale read data.
module vfe_bank_accumulator
  import vfe_pkg::*;
(
  input  logic clk,
  input  logic rst,

  // Resolved inserts
  input  logic hand_valid,
  input  logic [SLOT_W-1:0] hand_slot,
  input  logic hand_new,
  input  logic hand_overflow,
  input  logic [66:0] hand_point,
  output logic hand_pop,
  input  logic held_flush,
  output logic pipe_idle,

  // Feature rows of a new voxel
  output logic zero_valid,
  output logic [SLOT_W-1:0] zero_slot,

  // Insert results
  output logic done_valid,
  output logic [SLOT_W-1:0] done_slot,
  output logic done_overflow,
  output logic [66:0] done_point,

  // Sweep
  input  logic sweep_active,
  input  logic sweep_slot_valid,
  input  logic [SLOT_W-1:0] sweep_slot,
  input  logic sweep_end,
  output logic sweep_take,
  output logic sweep_done,

  // Mean read
  input  logic mean_read,
  input  logic [SLOT_W-1:0] mean_slot,
  output logic [3*COORD_W-1:0] mean_data,

  output logic busy
);

  // Row layout: sums at [31:0] x, [63:32] y, [95:64] z, count at [107:96].
  // After the sweep the row holds the means at [15:0] x, [31:16] y, [47:32] z.
  localparam int ROW_W = 128;
  localparam int USED_W = 3 * SUM_W + COUNT_W;
  localparam int COUNT_LSB = 3 * SUM_W;

  // Accumulator macro
  logic acc_ce;
  logic acc_we;
  logic [SLOT_W-1:0] acc_addr;
  logic [ROW_W-1:0] acc_wdata;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [ROW_W-1:0] acc_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  vfe_sram_256x128 u_accumulator (
    .clk(clk),
    .ce(acc_ce),
    .we(acc_we),
    .addr(acc_addr),
    .wdata(acc_wdata),
    .rdata(acc_rdata)
  );

  assign mean_data = acc_rdata[3*COORD_W-1:0];

  // Insert pipeline
  logic a0_read;
  logic a1_valid;
  logic a1_read;
  logic a1_new;
  logic a1_overflow;
  logic [SLOT_W-1:0] a1_slot;
  logic [66:0] a1_point;
  logic a2_valid;
  logic a2_new;
  logic a2_overflow;
  logic [SLOT_W-1:0] a2_slot;
  logic [66:0] a2_point;
  logic [USED_W-1:0] read_row;
  logic use_held;
  logic a3_write;
  logic held_valid;
  logic [SLOT_W-1:0] held_slot;
  logic [USED_W-1:0] held_row;
  logic [USED_W-1:0] old_row;
  logic [USED_W-1:0] sum_row;
  logic sweep_busy;

  assign hand_pop = hand_valid && !a1_valid && !a3_write && !sweep_busy;
  assign a0_read = hand_pop && !hand_new && !hand_overflow;
  assign zero_valid = hand_pop && hand_new;
  assign zero_slot = hand_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      a1_valid <= 1'b0;
      a1_read <= 1'b0;
      a1_new <= 1'b0;
      a1_overflow <= 1'b0;
      a1_slot <= '0;
      a1_point <= '0;
    end else begin
      a1_valid <= hand_pop;
      a1_read <= a0_read;
      if (hand_pop) begin
        a1_new <= hand_new;
        a1_overflow <= hand_overflow;
        a1_slot <= hand_slot;
        a1_point <= hand_point;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      a2_valid <= 1'b0;
      a2_new <= 1'b0;
      a2_overflow <= 1'b0;
      a2_slot <= '0;
      a2_point <= '0;
      read_row <= '0;
      use_held <= 1'b0;
    end else begin
      a2_valid <= a1_valid;
      if (a1_valid) begin
        a2_new <= a1_new;
        a2_overflow <= a1_overflow;
        a2_slot <= a1_slot;
        a2_point <= a1_point;
      end

      // Compare with the held row one stage early, against the insert that
      // is updating it in this cycle if there is one
      if (a2_valid && !a2_overflow) begin
        use_held <= a2_slot == a1_slot;
      end else begin
        use_held <= held_valid && !held_flush && held_slot == a1_slot;
      end
      if (a1_read) begin
        read_row <= acc_rdata[USED_W-1:0];
      end
    end
  end

  // Add stage
  always_comb begin
    if (a2_new) begin
      old_row = '0;
    end else if (use_held) begin
      old_row = held_row;
    end else begin
      old_row = read_row;
    end
  end

  for (genvar axis = 0; axis < 3; axis++) begin : g_sum
    assign sum_row[axis*SUM_W +: SUM_W] = old_row[axis*SUM_W +: SUM_W]
        + {{(SUM_W-COORD_W){a2_point[axis*COORD_W + COORD_W - 1]}}, a2_point[axis*COORD_W +: COORD_W]};
  end
  assign sum_row[COUNT_LSB +: COUNT_W] = old_row[COUNT_LSB +: COUNT_W] + COUNT_W'(1);

  always_ff @(posedge clk) begin
    if (rst) begin
      a3_write <= 1'b0;
      held_valid <= 1'b0;
      held_slot <= '0;
      held_row <= '0;
    end else begin
      a3_write <= a2_valid && !a2_overflow;
      if (a2_valid && !a2_overflow) begin
        held_valid <= 1'b1;
        held_slot <= a2_slot;
        held_row <= sum_row;
      end else if (held_flush) begin
        held_valid <= 1'b0;
      end
    end
  end

  assign done_valid = a2_valid;
  assign done_slot = a2_slot;
  assign done_overflow = a2_overflow;
  assign done_point = a2_point;

  assign pipe_idle = !hand_valid && !a1_valid && !a2_valid && !a3_write;

  // Sweep: one row read per slot, then x, y and z through the divider in
  // three cycles, and one write of the three means
  logic s1_valid;
  logic [SLOT_W-1:0] s1_slot;
  logic [USED_W-1:0] sweep_row;
  logic [SLOT_W-1:0] sweep_row_slot;
  logic [2:0] lane;
  logic div_in_valid;
  logic [SUM_W-1:0] div_in_sum;
  logic [9:0] div_in_tag;
  logic div_out_valid;
  logic [COORD_W-1:0] div_out_quotient;
  logic [9:0] div_out_tag;
  logic div_busy;
  logic sweep_write;
  logic [COORD_W-1:0] mean_x;
  logic [COORD_W-1:0] mean_y;
  logic sweep_ending;

  assign sweep_write = div_out_valid && div_out_tag[9:8] == 2'd2;

  // A row is read no sooner than three cycles after the one before, so the
  // row register holds until its z lane has left
  assign sweep_take = sweep_slot_valid && !s1_valid && !lane[0] && !sweep_write
                      && !mean_read && !a3_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s1_slot <= '0;
      sweep_row <= '0;
      sweep_row_slot <= '0;
      lane <= '0;
      mean_x <= '0;
      mean_y <= '0;
      sweep_ending <= 1'b0;
      sweep_done <= 1'b0;
    end else begin
      s1_valid <= sweep_take;
      if (sweep_take) begin
        s1_slot <= sweep_slot;
      end
      if (s1_valid) begin
        sweep_row <= acc_rdata[USED_W-1:0];
        sweep_row_slot <= s1_slot;
      end
      lane <= {lane[1:0], s1_valid};

      if (div_out_valid && div_out_tag[9:8] == 2'd0) begin
        mean_x <= div_out_quotient;
      end
      if (div_out_valid && div_out_tag[9:8] == 2'd1) begin
        mean_y <= div_out_quotient;
      end

      sweep_done <= 1'b0;
      if (sweep_end) begin
        sweep_ending <= 1'b1;
      end else if (sweep_ending && !s1_valid && lane == '0 && !div_busy) begin
        sweep_ending <= 1'b0;
        sweep_done <= 1'b1;
      end
    end
  end

  assign sweep_busy = sweep_active || sweep_ending;

  always_comb begin
    div_in_valid = lane != '0;
    div_in_sum = sweep_row[0 +: SUM_W];
    div_in_tag = {2'd0, sweep_row_slot};
    if (lane[1]) begin
      div_in_sum = sweep_row[SUM_W +: SUM_W];
      div_in_tag = {2'd1, sweep_row_slot};
    end
    if (lane[2]) begin
      div_in_sum = sweep_row[2*SUM_W +: SUM_W];
      div_in_tag = {2'd2, sweep_row_slot};
    end
  end

  vfe_bank_divider u_divider (
    .clk(clk),
    .rst(rst),
    .in_valid(div_in_valid),
    .in_sum(div_in_sum),
    .in_count(sweep_row[COUNT_LSB +: COUNT_W]),
    .in_tag(div_in_tag),
    .out_valid(div_out_valid),
    .out_quotient(div_out_quotient),
    .out_tag(div_out_tag),
    .busy(div_busy)
  );

  // Macro port: mean reads first, they have a fixed latency
  always_comb begin
    acc_ce = 1'b0;
    acc_we = 1'b0;
    acc_addr = hand_slot;
    acc_wdata = {(ROW_W-USED_W)'(0), held_row};
    if (mean_read) begin
      acc_ce = 1'b1;
      acc_addr = mean_slot;
    end else if (a3_write) begin
      acc_ce = 1'b1;
      acc_we = 1'b1;
      acc_addr = held_slot;
    end else if (a0_read) begin
      acc_ce = 1'b1;
    end else if (sweep_write) begin
      acc_ce = 1'b1;
      acc_we = 1'b1;
      acc_addr = div_out_tag[7:0];
      acc_wdata = {(ROW_W-3*COORD_W)'(0), div_out_quotient, mean_y, mean_x};
    end else if (sweep_take) begin
      acc_ce = 1'b1;
      acc_addr = sweep_slot;
    end
  end

  assign busy = !pipe_idle || sweep_busy || s1_valid || lane != '0 || div_busy;

endmodule
