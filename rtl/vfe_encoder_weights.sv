// Weight store. Two 64x256 macros hold eight weight sets. At the start of pass 2
// the two bias rows of the set are copied into registers; after that each point
// reads one weight row every four channels, and the lanes get C channels of
// weights per cycle from the capture registers. Host word accesses (idle only)
// read the row and, for a write, put it back with one word replaced.
module vfe_encoder_weights
  import vfe_pkg::*;
#(
  parameter int STEP_W = $clog2(POINT_PERIOD)
) (
  input  logic clk,
  input  logic rst,
  input  logic bias_start,
  input  logic [2:0] weight_set,
  input  logic point_start,
  input  logic port_request,
  input  logic port_write,
  input  logic [9:0] port_addr,
  input  logic [31:0] port_wdata,
  output logic port_ack,
  output logic [31:0] port_rdata,
  output logic lane_valid,
  output logic [STEP_W-1:0] lane_step,
  output logic [CHANNELS_PER_CYCLE*56-1:0] lane_weights,
  output logic [CHANNELS_PER_CYCLE*16-1:0] lane_bias,
  output logic bias_done,
  output logic busy
);

  localparam int C = CHANNELS_PER_CYCLE;

  // Point sequencer: seq_step is the step whose read sits in the macro inputs
  logic seq_active;
  logic [STEP_W-1:0] seq_step;
  logic seq_last;
  logic stream_read;
  logic [STEP_W-1:0] read_step;
  logic [4:0] read_channel;
  logic stream_ce0;
  logic stream_ce1;

  assign seq_last = seq_step == STEP_W'(POINT_PERIOD - 1);
  assign stream_read = point_start | (seq_active & ~seq_last);
  assign read_step = point_start ? '0 : seq_step + 1'b1;
  assign read_channel = 5'(read_step * C);

  // A step reads a row only when it starts a new group of four channels
  assign stream_ce0 = stream_read & (read_channel[1:0] == 2'd0) & ((C == 8) | ~read_channel[2]);
  assign stream_ce1 = stream_read & (read_channel[1:0] == 2'd0) & ((C == 8) | read_channel[2]);

  always_ff @(posedge clk) begin
    if (rst) begin
      seq_active <= 1'b0;
      seq_step <= '0;
    end else begin
      if (point_start) begin
        seq_active <= 1'b1;
        seq_step <= '0;
      end else if (seq_active) begin
        seq_active <= ~seq_last;
        seq_step <= seq_step + 1'b1;
      end
    end
  end

  // Bias load: rows 8S+4 and 8S+5 of W0
  logic bias_mem_valid;
  logic bias_mem_half;
  logic bias_read;
  logic bias_read_half;

  assign bias_read = bias_start | (bias_mem_valid & ~bias_mem_half);
  assign bias_read_half = ~bias_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      bias_mem_valid <= 1'b0;
      bias_mem_half <= 1'b0;
    end else begin
      bias_mem_valid <= bias_read;
      bias_mem_half <= bias_read & bias_read_half;
    end
  end

  // Host port
  logic port_pending;
  logic port_read;
  logic [2:0] port_stage;
  logic port_write_now;
  logic [255:0] port_row;
  logic [255:0] write_row;

  assign port_read = port_pending & ~stream_read & ~bias_read;
  assign port_write_now = port_stage[2] & port_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_pending <= 1'b0;
      port_stage <= '0;
    end else begin
      port_pending <= port_request | (port_pending & ~port_read);
      port_stage <= {port_stage[1:0], port_read};
    end
  end

  // Macro inputs
  logic mem_ce0;
  logic mem_ce1;
  logic mem_we;
  logic [5:0] mem_addr;

  always_ff @(posedge clk) begin
    if (rst) begin
      mem_ce0 <= 1'b0;
      mem_ce1 <= 1'b0;
      mem_we <= 1'b0;
      mem_addr <= '0;
    end else begin
      if (port_write_now) begin
        mem_ce0 <= ~port_addr[9];
        mem_ce1 <= port_addr[9];
        mem_we <= 1'b1;
        mem_addr <= port_addr[8:3];
      end else if (stream_read) begin
        mem_ce0 <= stream_ce0;
        mem_ce1 <= stream_ce1;
        mem_we <= 1'b0;
        mem_addr <= {weight_set, 1'b0, read_channel[4:3]};
      end else if (bias_read) begin
        mem_ce0 <= 1'b1;
        mem_ce1 <= 1'b0;
        mem_we <= 1'b0;
        mem_addr <= {weight_set, 2'b10, bias_read_half};
      end else begin
        mem_ce0 <= port_read & ~port_addr[9];
        mem_ce1 <= port_read & port_addr[9];
        mem_we <= 1'b0;
        mem_addr <= port_addr[8:3];
      end
    end
  end

  // Weight macros
  logic [255:0] sram0_rdata;
  logic [255:0] sram1_rdata;

  vfe_sram_64x256 u_sram0 (
    .clk(clk),
    .ce(mem_ce0),
    .we(mem_we),
    .addr(mem_addr),
    .wdata(write_row),
    .rdata(sram0_rdata)
  );

  vfe_sram_64x256 u_sram1 (
    .clk(clk),
    .ce(mem_ce1),
    .we(mem_we),
    .addr(mem_addr),
    .wdata(write_row),
    .rdata(sram1_rdata)
  );

  // Capture registers, loaded in the cycle right after each read
  logic read0_1;
  logic read1_1;
  logic [255:0] cap0;
  logic [255:0] cap1;

  always_ff @(posedge clk) begin
    if (rst) begin
      read0_1 <= 1'b0;
      read1_1 <= 1'b0;
      cap0 <= '0;
      cap1 <= '0;
    end else begin
      read0_1 <= mem_ce0 & ~mem_we;
      read1_1 <= mem_ce1 & ~mem_we;
      if (read0_1) begin
        cap0 <= sram0_rdata;
      end
      if (read1_1) begin
        cap1 <= sram1_rdata;
      end
    end
  end

  // Read-modify-write row and read word
  assign port_row = port_addr[9] ? cap1 : cap0;

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      write_row[32*w +: 32] = (port_addr[2:0] == 3'(w)) ? port_wdata : port_row[32*w +: 32];
    end
  end

  logic [31:0] port_word;

  always_comb begin
    port_word = '0;
    for (int w = 0; w < 8; w++) begin
      if (port_addr[2:0] == 3'(w)) begin
        port_word = port_row[32*w +: 32];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      port_ack <= 1'b0;
      port_rdata <= '0;
    end else begin
      port_ack <= port_stage[2];
      if (port_stage[2]) begin
        port_rdata <= port_word;
      end
    end
  end

  // Tags that follow each read to the capture registers
  logic stream_valid_1;
  logic [STEP_W-1:0] stream_step_1;
  logic bias_valid_1;
  logic bias_half_1;
  logic bias_valid_2;
  logic bias_half_2;

  always_ff @(posedge clk) begin
    if (rst) begin
      stream_valid_1 <= 1'b0;
      stream_step_1 <= '0;
      lane_valid <= 1'b0;
      lane_step <= '0;
      bias_valid_1 <= 1'b0;
      bias_half_1 <= 1'b0;
      bias_valid_2 <= 1'b0;
      bias_half_2 <= 1'b0;
    end else begin
      stream_valid_1 <= seq_active;
      stream_step_1 <= seq_step;
      lane_valid <= stream_valid_1;
      lane_step <= stream_step_1;
      bias_valid_1 <= bias_mem_valid;
      bias_half_1 <= bias_mem_half;
      bias_valid_2 <= bias_valid_1;
      bias_half_2 <= bias_half_1;
    end
  end

  // Bias registers
  logic [15:0] bias [CHANNELS];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int c = 0; c < CHANNELS; c++) begin
        bias[c] <= '0;
      end
      bias_done <= 1'b0;
    end else begin
      if (bias_valid_2) begin
        for (int j = 0; j < 16; j++) begin
          if (bias_half_2) begin
            bias[16 + j] <= cap0[16*j +: 16];
          end else begin
            bias[j] <= cap0[16*j +: 16];
          end
        end
      end
      bias_done <= bias_valid_2 & bias_half_2;
    end
  end

  // Lane selection: channel c uses row lane c[1:0] of W0 (c[2] = 0) or W1
  for (genvar l = 0; l < C; l++) begin : g_lane
    logic [4:0] channel;

    assign channel = 5'(lane_step * C + l);

    // Selection by compare, to keep variable part-selects out of the logic
    always_comb begin
      lane_weights[56*l +: 56] = '0;
      for (int g = 0; g < 4; g++) begin
        if (channel[1:0] == 2'(g)) begin
          lane_weights[56*l +: 56] = channel[2] ? cap1[56*g +: 56] : cap0[56*g +: 56];
        end
      end
    end

    always_comb begin
      lane_bias[16*l +: 16] = '0;
      for (int c = 0; c < CHANNELS; c++) begin
        if (channel == 5'(c)) begin
          lane_bias[16*l +: 16] = bias[c];
        end
      end
    end
  end

  assign busy = seq_active | stream_valid_1 | lane_valid | bias_mem_valid | bias_valid_1 | bias_valid_2;

endmodule
