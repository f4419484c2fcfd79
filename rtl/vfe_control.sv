// Phase controller on the ungated core clock. It steps a tile through pass 1,
// sweep, pass 2 and drain, runs the clear after reset and after an abort, and
// handles FLUSH. Every partition control port, every clock gate enable and
// every control signal to the top units comes from a register here, computed
// from the next state, so a unit sees its enable a cycle before its first
// command. Weight accesses are forwarded to the encoder two cycles late, after
// its clock gate has opened.
module vfe_control
  import vfe_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,

  // host registers
  input  logic                          ctrl_run,
  input  logic                          ctrl_flush,
  input  logic                          abort_flag,
  output logic                          tile_start,
  output logic                          flush_clear,
  output logic                          set_abort,
  output logic                          set_done,
  output logic                          set_saturated,
  output logic [INDEX_W-1:0]            last_voxels,
  output logic                          last_voxels_load,
  output logic [2:0]                    sts_phase,
  output logic                          sts_busy,

  // weight access
  input  logic                          host_wgt_req,
  input  logic                          host_wgt_write,
  input  logic [9:0]                    host_wgt_addr,
  input  logic [31:0]                   host_wgt_wdata,
  output logic                          host_wgt_ack,
  output logic [31:0]                   host_wgt_rdata,

  // tile configuration for the encoder
  input  logic [27:0]                   host_feat_shift,
  input  logic [4:0]                    host_out_shift,
  input  logic [2:0]                    host_weight_set,

  // front end
  input  logic                          wake,
  input  logic                          closed,
  input  logic                          too_many,
  input  logic                          pending_zero,
  input  logic                          outstanding_zero,
  input  logic                          overflow,
  output logic                          tile_init,
  output logic                          take_points,
  output logic                          drop_points,
  output logic                          discard,

  // pass 2, crossbar and drain
  input  logic                          issued_all,
  input  logic                          update_seen,
  input  logic                          drain_done,
  input  logic [INDEX_W-1:0]            voxel_count,
  output logic                          pass2_run,
  output logic                          drain_init,
  output logic                          drain_run,

  // top clock gate enables
  output logic                          front_clk_en,
  output logic                          store_clk_en,
  output logic                          xbar_clk_en,
  output logic                          drain_clk_en,

  // bank partitions
  output logic [BANKS-1:0]              bank_clk_en,
  output logic [BANKS-1:0][2:0]         bank_phase,
  output logic [BANKS-1:0]              bank_start,
  output logic [BANKS-1:0]              bank_rst_n,
  input  logic [BANKS-1:0]              bank_busy,
  input  logic [BANKS-1:0]              bank_done,
  input  logic [BANKS-1:0]              bank_overflow,

  // encoder partition
  output logic                          enc_clk_en,
  output logic [2:0]                    enc_phase,
  output logic                          enc_start,
  output logic                          enc_rst_n,
  input  logic                          enc_busy,
  input  logic                          enc_done,
  input  logic                          enc_overflow,
  output logic [27:0]                   enc_feat_shift,
  output logic [4:0]                    enc_out_shift,
  output logic [2:0]                    enc_weight_set,
  output logic                          enc_wgt_req,
  output logic                          enc_wgt_write,
  output logic [9:0]                    enc_wgt_addr,
  output logic [31:0]                   enc_wgt_wdata,
  input  logic                          enc_wgt_ack,
  input  logic [31:0]                   enc_wgt_rdata
);

  typedef enum logic [3:0] {
    BOOT,
    CLEAR,
    ABORT_SET,
    IDLE,
    FLUSH,
    FLUSH_HOLD,
    PASS1,
    ABORT,
    SWEEP,
    PASS2,
    DRAIN
  } state_t;

  state_t           state;
  state_t           state_next;
  logic [2:0]       age;
  logic [2:0]       age_next;
  logic             enter;
  logic             abort_clear;
  logic             abort_clear_next;
  phase_t           phase_next;

  // partition status registers
  logic [BANKS-1:0] bank_busy_q;
  logic [BANKS-1:0] bank_done_q;
  logic [BANKS-1:0] bank_overflow_q;
  logic             enc_busy_q;
  logic             enc_done_q;
  logic             enc_overflow_q;

  logic [BANKS-1:0] bank_done_seen;
  logic             enc_done_seen;
  logic             enc_done_seen_next;
  logic [3:0]       quiet;
  logic [2:0]       bank_linger;
  logic [2:0]       enc_linger;
  logic             wgt_busy;
  logic             wgt_req_delayed;
  logic             tile_active_next;

  // next state
  always_comb begin
    state_next = state;
    abort_clear_next = abort_clear;
    case (state)
      BOOT: begin
        if (age == 3'd7) begin
          state_next = CLEAR;
          abort_clear_next = 1'b0;
        end
      end
      CLEAR: begin
        if (age >= 3'd2 && (&bank_done_seen) && (!abort_clear || closed)) begin
          state_next = abort_clear ? ABORT_SET : IDLE;
        end
      end
      ABORT_SET: begin
        if (abort_flag) begin
          state_next = IDLE;
        end
      end
      IDLE: begin
        if (ctrl_run && !abort_flag) begin
          if (ctrl_flush) begin
            state_next = FLUSH;
          end else if (wake && !wgt_busy && !host_wgt_req) begin
            state_next = PASS1;
          end
        end
      end
      FLUSH: begin
        if (age >= 3'd3 && closed) begin
          state_next = FLUSH_HOLD;
        end
      end
      // flush_clear pulses once, at age 0. A CTRL write in the cycle of the
      // clear keeps the written FLUSH, so from age 1 the state ends whatever
      // the bit reads, and IDLE takes a FLUSH that is still set as a new flush.
      FLUSH_HOLD: begin
        if (!ctrl_flush || age != 3'd0) begin
          state_next = IDLE;
        end
      end
      PASS1: begin
        if (age >= 3'd3) begin
          if (overflow || too_many || (|bank_overflow_q)) begin
            state_next = ABORT;
          end else if (closed && pending_zero && outstanding_zero) begin
            state_next = SWEEP;
          end
        end
      end
      ABORT: begin
        if (age >= 3'd2 && pending_zero && outstanding_zero) begin
          state_next = CLEAR;
          abort_clear_next = 1'b1;
        end
      end
      SWEEP: begin
        if (age >= 3'd2 && (&bank_done_seen)) begin
          state_next = PASS2;
        end
      end
      PASS2: begin
        if (quiet == 4'd15) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (age >= 3'd4 && drain_done) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = BOOT;
      end
    endcase
  end

  assign enter = state_next != state;
  assign age_next = enter ? 3'd0 : (age == 3'd7 ? age : age + 1'b1);

  always_comb begin
    case (state_next)
      BOOT, CLEAR: phase_next = PHASE_CLEAR;
      PASS1, ABORT: phase_next = PHASE_PASS1;
      SWEEP: phase_next = PHASE_SWEEP;
      PASS2: phase_next = PHASE_PASS2;
      DRAIN: phase_next = PHASE_DRAIN;
      default: phase_next = PHASE_IDLE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= BOOT;
      age <= '0;
      abort_clear <= 1'b0;
    end else begin
      state <= state_next;
      age <= age_next;
      abort_clear <= abort_clear_next;
    end
  end

  // partition status
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_busy_q <= '0;
      bank_done_q <= '0;
      bank_overflow_q <= '0;
      enc_busy_q <= 1'b0;
      enc_done_q <= 1'b0;
      enc_overflow_q <= 1'b0;
    end else begin
      bank_busy_q <= bank_busy;
      bank_done_q <= bank_done;
      bank_overflow_q <= bank_overflow;
      enc_busy_q <= enc_busy;
      enc_done_q <= enc_done;
      enc_overflow_q <= enc_overflow;
    end
  end

  // done pulses collected since the last start
  assign enc_done_seen_next = (enc_done_seen | enc_done_q) & ~(enter && state_next == PASS2);

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_done_seen <= '0;
      enc_done_seen <= 1'b0;
    end else begin
      if (enter && (state_next == CLEAR || state_next == SWEEP)) begin
        bank_done_seen <= '0;
      end else begin
        bank_done_seen <= bank_done_seen | bank_done_q;
      end
      enc_done_seen <= enc_done_seen_next;
    end
  end

  // end of pass 2: every point issued and the encoder and update path quiet
  always_ff @(posedge clk) begin
    if (rst) begin
      quiet <= '0;
    end else if (state != PASS2 || !enc_done_seen || !issued_all || enc_busy_q || update_seen) begin
      quiet <= '0;
    end else if (quiet != 4'd15) begin
      quiet <= quiet + 1'b1;
    end
  end

  // host status and events
  always_ff @(posedge clk) begin
    if (rst) begin
      tile_start <= 1'b0;
      flush_clear <= 1'b0;
      set_abort <= 1'b0;
      set_done <= 1'b0;
      set_saturated <= 1'b0;
      last_voxels <= '0;
      last_voxels_load <= 1'b0;
      sts_phase <= PHASE_CLEAR;
      sts_busy <= 1'b1;
    end else begin
      tile_start <= enter && state_next == PASS1;
      flush_clear <= enter && state_next == FLUSH_HOLD;
      set_abort <= enter && state_next == ABORT_SET;
      set_done <= enter && state == DRAIN;
      set_saturated <= enter && state == DRAIN && enc_overflow_q;
      last_voxels_load <= enter && state == DRAIN;
      if (enter && state == DRAIN) begin
        last_voxels <= voxel_count;
      end
      sts_phase <= phase_next;
      sts_busy <= phase_next != PHASE_IDLE;
    end
  end

  // front end, pass 2 and drain commands
  always_ff @(posedge clk) begin
    if (rst) begin
      tile_init <= 1'b0;
      take_points <= 1'b0;
      drop_points <= 1'b0;
      discard <= 1'b0;
      pass2_run <= 1'b0;
      drain_init <= 1'b0;
      drain_run <= 1'b0;
    end else begin
      tile_init <= (state_next == PASS1 || state_next == FLUSH) && age_next == '0;
      take_points <= ctrl_run && state_next == PASS1 && age_next != '0;
      drop_points <= ctrl_run && ((state_next == FLUSH && age_next != '0) || state_next == ABORT
                                  || (state_next == CLEAR && abort_clear_next));
      discard <= state_next == ABORT;
      pass2_run <= state_next == PASS2 && enc_done_seen_next;
      drain_init <= state_next == DRAIN && age_next < 3'd2;
      drain_run <= state_next == DRAIN && age_next >= 3'd2;
    end
  end

  // top clock gates
  assign tile_active_next = !(state_next inside {IDLE, FLUSH, FLUSH_HOLD, ABORT_SET});

  always_ff @(posedge clk) begin
    if (rst) begin
      front_clk_en <= 1'b0;
      store_clk_en <= 1'b0;
      xbar_clk_en <= 1'b0;
      drain_clk_en <= 1'b0;
    end else begin
      front_clk_en <= state_next inside {FLUSH, PASS1, ABORT}
                      || (state_next == CLEAR && abort_clear_next && !closed);
      store_clk_en <= state_next inside {PASS1, ABORT, SWEEP, PASS2};
      xbar_clk_en <= state_next inside {PASS1, ABORT, PASS2, DRAIN};
      drain_clk_en <= state_next == DRAIN;
    end
  end

  // partition clocks stay on a few cycles after their last phase
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_linger <= 3'd7;
      enc_linger <= 3'd7;
    end else begin
      if (tile_active_next || (|bank_busy_q)) begin
        bank_linger <= 3'd7;
      end else if (bank_linger != '0) begin
        bank_linger <= bank_linger - 1'b1;
      end
      if (state_next inside {SWEEP, PASS2} || enc_busy_q || wgt_busy) begin
        enc_linger <= 3'd7;
      end else if (enc_linger != '0) begin
        enc_linger <= enc_linger - 1'b1;
      end
    end
  end

  // partition control ports
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_clk_en <= '1;
      bank_phase <= {BANKS{PHASE_CLEAR}};
      bank_start <= '0;
      bank_rst_n <= '0;
      enc_clk_en <= 1'b1;
      enc_phase <= PHASE_CLEAR;
      enc_start <= 1'b0;
      enc_rst_n <= 1'b0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        bank_clk_en[b] <= tile_active_next || bank_linger != '0;
        bank_phase[b] <= phase_next;
        bank_start[b] <= enter && (state_next == CLEAR || state_next == SWEEP);
        bank_rst_n[b] <= 1'b1;
      end
      enc_clk_en <= state_next inside {BOOT, SWEEP, PASS2} || enc_linger != '0 || wgt_busy || host_wgt_req;
      enc_phase <= phase_next;
      enc_start <= enter && state_next == PASS2;
      enc_rst_n <= 1'b1;
    end
  end

  // encoder configuration, copied from the tile set
  always_ff @(posedge clk) begin
    if (rst) begin
      enc_feat_shift <= '0;
      enc_out_shift <= '0;
      enc_weight_set <= '0;
    end else begin
      enc_feat_shift <= host_feat_shift;
      enc_out_shift <= host_out_shift;
      enc_weight_set <= host_weight_set;
    end
  end

  // weight access, held back until the encoder clock runs
  always_ff @(posedge clk) begin
    if (rst) begin
      wgt_busy <= 1'b0;
      wgt_req_delayed <= 1'b0;
      enc_wgt_req <= 1'b0;
      enc_wgt_write <= 1'b0;
      enc_wgt_addr <= '0;
      enc_wgt_wdata <= '0;
      host_wgt_ack <= 1'b0;
      host_wgt_rdata <= '0;
    end else begin
      if (host_wgt_req) begin
        wgt_busy <= 1'b1;
      end else if (host_wgt_ack) begin
        wgt_busy <= 1'b0;
      end
      wgt_req_delayed <= host_wgt_req;
      enc_wgt_req <= wgt_req_delayed;
      if (host_wgt_req) begin
        enc_wgt_write <= host_wgt_write;
        enc_wgt_addr <= host_wgt_addr;
        enc_wgt_wdata <= host_wgt_wdata;
      end
      host_wgt_ack <= enc_wgt_ack;
      host_wgt_rdata <= enc_wgt_rdata;
    end
  end

endmodule
