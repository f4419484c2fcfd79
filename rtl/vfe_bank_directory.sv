// Voxel directory of one bank: key lookup with coalesced chaining, slot
// allocation from the occupancy vector, drain sequencing and clear.
// One request is served at a time from the queue head, and every directory
// write of a request is done before the next lookup starts, so a lookup always
// sees the chains of all earlier inserts. Resolved inserts leave through a
// one-entry hand-off register towards the accumulator.
module vfe_bank_directory
  import vfe_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic [2:0] phase,

  // Queue head
  input  logic head_valid,
  input  logic head_drain,
  input  logic [98:0] head_data,
  output logic head_pop,

  // Phase work
  input  logic sweep_start,
  input  logic clear_start,
  input  logic pipe_idle,
  output logic clear_done,
  output logic held_flush,

  // Resolved inserts
  output logic hand_valid,
  output logic [SLOT_W-1:0] hand_slot,
  output logic hand_new,
  output logic hand_overflow,
  output logic [66:0] hand_point,
  input  logic hand_pop,

  // Sweep slots
  output logic sweep_active,
  output logic sweep_slot_valid,
  output logic [SLOT_W-1:0] sweep_slot,
  output logic sweep_end,
  input  logic sweep_take,

  // Drain
  output logic [3:0] drain_read,
  output logic [SLOT_W-1:0] drain_slot,
  output logic [3:0] drain_beat,
  output logic drain_empty,
  output logic [KEY_W-1:0] drain_key,

  output logic busy
);

  // Entry layout
  localparam int ENTRY_W = 34;
  localparam int VALID_BIT = 33;
  localparam int KEY_LSB = 9;
  localparam int LINK_VALID_BIT = 8;

  typedef enum logic [2:0] {
    DIR_IDLE,
    DIR_LOOK,
    DIR_ALLOC,
    DIR_LINK,
    DIR_DRAIN,
    DIR_SWEEP,
    DIR_CLEAR
  } dir_state_t;

  typedef enum logic [1:0] {
    FIND_FREE,
    FIND_VALID,
    FIND_PENDING
  } find_mode_t;

  dir_state_t state;
  dir_state_t state_next;

  logic [KEY_W-1:0] head_key;
  logic [SLOT_W-1:0] head_home;
  logic [ENTRY_W-1:0] new_entry;

  assign head_key = head_data[23:0];
  assign head_home = head_data[31:24];
  assign new_entry = {1'b1, head_key, 1'b0, SLOT_W'(0)};

  // Directory macro
  logic dir_ce;
  logic dir_we;
  logic [SLOT_W-1:0] dir_addr;
  logic [ENTRY_W-1:0] dir_wdata;
  logic [ENTRY_W-1:0] dir_rdata;

  vfe_sram_256x34 u_directory (
    .clk(clk),
    .ce(dir_ce),
    .we(dir_we),
    .addr(dir_addr),
    .wdata(dir_wdata),
    .rdata(dir_rdata)
  );

  logic entry_valid;
  logic [KEY_W-1:0] entry_key;
  logic entry_link_valid;
  logic [SLOT_W-1:0] entry_link;
  logic entry_match;

  assign entry_valid = dir_rdata[VALID_BIT];
  assign entry_key = dir_rdata[KEY_LSB +: KEY_W];
  assign entry_link_valid = dir_rdata[LINK_VALID_BIT];
  assign entry_link = dir_rdata[SLOT_W-1:0];
  assign entry_match = entry_valid && entry_key == head_key;

  // Occupancy and sweep vectors
  logic [SLOTS-1:0] occupied;
  logic [SLOTS-1:0] pending;
  logic occupy;
  logic [SLOT_W-1:0] occupy_slot;
  logic release_slot;
  logic occupied_wipe;
  logic pending_load;

  // Slot finder, registered. A result is used only when it was computed in
  // the mode that is needed now and its vector has not changed since.
  find_mode_t find_mode;
  find_mode_t find_mode_q;
  logic [SLOTS-1:0] find_vector;
  logic find_found;
  logic [SLOT_W-1:0] find_index;
  logic find_found_q;
  logic [SLOT_W-1:0] find_slot_q;
  logic find_stale_q;
  logic find_fresh;
  logic vector_change;

  always_comb begin
    case (state)
      DIR_SWEEP: find_mode = FIND_PENDING;
      DIR_DRAIN: find_mode = FIND_VALID;
      DIR_IDLE: begin
        if (head_valid) begin
          find_mode = head_drain ? FIND_VALID : FIND_FREE;
        end else begin
          find_mode = phase == PHASE_DRAIN ? FIND_VALID : FIND_FREE;
        end
      end
      default: find_mode = FIND_FREE;
    endcase
  end

  always_comb begin
    case (find_mode)
      FIND_PENDING: find_vector = pending;
      FIND_VALID: find_vector = occupied;
      default: find_vector = ~occupied;
    endcase
  end

  vfe_bank_first_set u_find (
    .bits(find_vector),
    .found(find_found),
    .index(find_index)
  );

  assign vector_change = occupy || release_slot || occupied_wipe || pending_load || sweep_take;
  assign find_fresh = !find_stale_q && find_mode_q == find_mode;

  always_ff @(posedge clk) begin
    if (rst) begin
      find_found_q <= 1'b0;
      find_slot_q <= '0;
      find_mode_q <= FIND_FREE;
      find_stale_q <= 1'b1;
    end else begin
      find_found_q <= find_found;
      find_slot_q <= find_index;
      find_mode_q <= find_mode;
      find_stale_q <= vector_change;
    end
  end

  // Request state
  logic sweep_request;
  logic clear_request;
  logic home_free;
  logic start_ok;
  logic [SLOT_W-1:0] look_addr;
  logic look_load;
  logic [SLOT_W-1:0] look_addr_next;
  logic [KEY_W-1:0] tail_key;
  logic [SLOT_W-1:0] tail_addr;
  logic tail_load;
  logic [SLOT_W-1:0] alloc_slot;
  logic alloc_load;
  logic hand_load;
  logic [SLOT_W-1:0] hand_load_slot;
  logic hand_load_new;
  logic hand_load_overflow;
  logic drain_start;
  logic empty_start;
  logic clear_begin;
  logic clear_last;
  logic sweep_begin;
  logic [SLOT_W-1:0] clear_addr;
  logic [3:0] drain_read_q;
  logic [3:0] drain_beat_q;
  logic [1:0] empty_q;
  logic [SLOT_W-1:0] drain_slot_q;

  // The hand-off register is filled only by this unit, so room seen at the
  // start of a request is still there when the request resolves.
  assign start_ok = !hand_valid || hand_pop;

  always_comb begin
    state_next = state;
    dir_ce = 1'b0;
    dir_we = 1'b0;
    dir_addr = head_home;
    dir_wdata = new_entry;
    head_pop = 1'b0;
    hand_load = 1'b0;
    hand_load_slot = head_home;
    hand_load_new = 1'b0;
    hand_load_overflow = 1'b0;
    occupy = 1'b0;
    occupy_slot = head_home;
    release_slot = 1'b0;
    occupied_wipe = 1'b0;
    pending_load = 1'b0;
    look_load = 1'b0;
    look_addr_next = head_home;
    tail_load = 1'b0;
    alloc_load = 1'b0;
    drain_start = 1'b0;
    empty_start = 1'b0;
    clear_begin = 1'b0;
    clear_last = 1'b0;
    sweep_begin = 1'b0;
    sweep_end = 1'b0;

    case (state)
      DIR_IDLE: begin
        if (clear_request && pipe_idle && !hand_valid) begin
          clear_begin = 1'b1;
          occupied_wipe = 1'b1;
          state_next = DIR_CLEAR;
        end else if (sweep_request && pipe_idle && !hand_valid) begin
          sweep_begin = 1'b1;
          pending_load = 1'b1;
          state_next = DIR_SWEEP;
        end else if (head_valid && !head_drain && start_ok) begin
          dir_ce = 1'b1;
          look_load = 1'b1;
          state_next = DIR_LOOK;
        end else if (head_valid && head_drain && find_fresh) begin
          head_pop = 1'b1;
          if (find_found_q) begin
            drain_start = 1'b1;
            release_slot = 1'b1;
            state_next = DIR_DRAIN;
          end else begin
            empty_start = 1'b1;
          end
        end
      end

      DIR_LOOK: begin
        if (home_free) begin
          dir_ce = 1'b1;
          dir_we = 1'b1;
          occupy = 1'b1;
          hand_load = 1'b1;
          hand_load_new = 1'b1;
          head_pop = 1'b1;
          state_next = DIR_IDLE;
        end else if (entry_match) begin
          hand_load = 1'b1;
          hand_load_slot = look_addr;
          head_pop = 1'b1;
          state_next = DIR_IDLE;
        end else if (entry_link_valid) begin
          // next chain entry, addressed straight from the read data
          dir_ce = 1'b1;
          dir_addr = entry_link;
          look_load = 1'b1;
          look_addr_next = entry_link;
        end else begin
          tail_load = 1'b1;
          state_next = DIR_ALLOC;
        end
      end

      DIR_ALLOC: begin
        if (find_fresh) begin
          if (find_found_q) begin
            dir_ce = 1'b1;
            dir_we = 1'b1;
            dir_addr = find_slot_q;
            occupy = 1'b1;
            occupy_slot = find_slot_q;
            alloc_load = 1'b1;
            state_next = DIR_LINK;
          end else begin
            hand_load = 1'b1;
            hand_load_slot = '0;
            hand_load_overflow = 1'b1;
            head_pop = 1'b1;
            state_next = DIR_IDLE;
          end
        end
      end

      DIR_LINK: begin
        dir_ce = 1'b1;
        dir_we = 1'b1;
        dir_addr = tail_addr;
        dir_wdata = {1'b1, tail_key, 1'b1, alloc_slot};
        hand_load = 1'b1;
        hand_load_slot = alloc_slot;
        hand_load_new = 1'b1;
        head_pop = 1'b1;
        state_next = DIR_IDLE;
      end

      DIR_DRAIN: begin
        // key read, then entry invalidated
        dir_addr = drain_slot_q;
        dir_wdata = '0;
        if (drain_read_q[0]) begin
          dir_ce = 1'b1;
        end
        if (drain_read_q[1]) begin
          dir_ce = 1'b1;
          dir_we = 1'b1;
        end
        if (drain_read_q[2]) begin
          state_next = DIR_IDLE;
        end
      end

      DIR_SWEEP: begin
        if (find_fresh && !find_found_q) begin
          sweep_end = 1'b1;
          state_next = DIR_IDLE;
        end
      end

      DIR_CLEAR: begin
        dir_ce = 1'b1;
        dir_we = 1'b1;
        dir_addr = clear_addr;
        dir_wdata = '0;
        if (clear_addr == SLOT_W'(SLOTS - 1)) begin
          clear_last = 1'b1;
          state_next = DIR_IDLE;
        end
      end

      default: begin
        state_next = DIR_IDLE;
      end
    endcase
  end

  // Request registers
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= DIR_IDLE;
      sweep_request <= 1'b0;
      clear_request <= 1'b0;
      look_addr <= '0;
      home_free <= 1'b0;
      tail_key <= '0;
      tail_addr <= '0;
      alloc_slot <= '0;
      clear_addr <= '0;
      clear_done <= 1'b0;
    end else begin
      state <= state_next;

      if (sweep_start) begin
        sweep_request <= 1'b1;
      end else if (sweep_begin) begin
        sweep_request <= 1'b0;
      end

      if (clear_start) begin
        clear_request <= 1'b1;
      end else if (clear_begin) begin
        clear_request <= 1'b0;
      end

      if (look_load) begin
        look_addr <= look_addr_next;
      end

      // The occupancy bit of the home slot is looked up while its entry is
      // read, so that no path runs from the queue head through the vector
      // to the macro in one cycle. A free home ignores the read data.
      if (state == DIR_IDLE) begin
        home_free <= !occupied[head_home];
      end else if (look_load) begin
        home_free <= 1'b0;
      end

      if (tail_load) begin
        tail_key <= entry_key;
        tail_addr <= look_addr;
      end

      if (alloc_load) begin
        alloc_slot <= find_slot_q;
      end

      if (clear_begin) begin
        clear_addr <= '0;
      end else if (state == DIR_CLEAR) begin
        clear_addr <= clear_addr + SLOT_W'(1);
      end

      clear_done <= clear_last;
    end
  end

  assign held_flush = clear_begin || sweep_begin;

  // Occupancy and sweep vectors
  always_ff @(posedge clk) begin
    if (rst) begin
      occupied <= '0;
      pending <= '0;
    end else begin
      if (occupied_wipe) begin
        occupied <= '0;
      end else begin
        if (occupy) begin
          occupied[occupy_slot] <= 1'b1;
        end
        if (release_slot) begin
          occupied[find_slot_q] <= 1'b0;
        end
      end

      if (pending_load) begin
        pending <= occupied;
      end else if (sweep_take) begin
        pending[find_slot_q] <= 1'b0;
      end
    end
  end

  // Hand-off register
  always_ff @(posedge clk) begin
    if (rst) begin
      hand_valid <= 1'b0;
      hand_slot <= '0;
      hand_new <= 1'b0;
      hand_overflow <= 1'b0;
      hand_point <= '0;
    end else begin
      if (hand_load) begin
        hand_valid <= 1'b1;
        hand_slot <= hand_load_slot;
        hand_new <= hand_load_new;
        hand_overflow <= hand_load_overflow;
        hand_point <= head_data[98:32];
      end else if (hand_pop) begin
        hand_valid <= 1'b0;
      end
    end
  end

  // Drain sequence: macro m is read in cycle m after the key read, and its
  // row is a response beat one cycle later. An empty answer takes the slot of
  // beat 0 so that it never meets the last beat of the voxel before.
  always_ff @(posedge clk) begin
    if (rst) begin
      drain_read_q <= '0;
      drain_beat_q <= '0;
      empty_q <= '0;
      drain_slot_q <= '0;
    end else begin
      drain_read_q <= {drain_read_q[2:0], drain_start};
      drain_beat_q <= drain_read_q;
      empty_q <= {empty_q[0], empty_start};
      if (drain_start) begin
        drain_slot_q <= find_slot_q;
      end
    end
  end

  assign drain_read = drain_read_q;
  assign drain_slot = drain_slot_q;
  assign drain_beat = drain_beat_q;
  assign drain_empty = empty_q[1];
  assign drain_key = entry_key;

  // Sweep slots
  assign sweep_active = state == DIR_SWEEP;
  assign sweep_slot_valid = state == DIR_SWEEP && find_fresh && find_found_q;
  assign sweep_slot = find_slot_q;

  assign busy = state != DIR_IDLE || sweep_request || clear_request || hand_valid
                || drain_read_q != '0 || drain_beat_q != '0 || empty_q != '0;

endmodule
