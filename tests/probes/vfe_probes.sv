`timescale 1ns/1ps

// Probes of the mean-read round trip and of the end of pass 2, bound into porgy_vfe
module vfe_probes (
  input logic            core_clk,
  input logic            core_rst,
  input logic            issue_valid,
  input logic [1:0]      issue_bank,
  input logic [3:0]      req_valid,
  input logic [3:0][1:0] req_kind,
  input logic            encoder_clk,
  input logic            mean_valid
);

  localparam logic [1:0] REQ_UPDATE = 2'd1;
  localparam logic [1:0] REQ_DRAIN_NEXT = 2'd2;
  localparam int LATENCY = 6;
  localparam real SETTLE = 0.01;

  real period = 0.0;
  real last_edge = -1.0;
  longint edges = 0;

  // Mean reads in flight, oldest first
  real issue_time [$];
  int issue_bank_of [$];
  int reads [4] = '{0, 0, 0, 0};
  int wrong [4] = '{0, 0, 0, 0};
  int unmatched = 0;
  int lost = 0;

  // Updates and drain requests at the slice request registers
  longint last_update = -1;
  int tile = 0;

  always @(posedge core_clk) begin
    if (last_edge >= 0.0 && period == 0.0)
      period = $realtime - last_edge;
    last_edge = $realtime;
    edges++;
    #(SETTLE);

    // Reads cut by a reset never come back
    if (core_rst) begin
      lost += issue_time.size();
      issue_time.delete();
      issue_bank_of.delete();
      last_update = -1;
    end else begin
      if (issue_valid) begin
        issue_time.push_back(last_edge);
        issue_bank_of.push_back(int'(issue_bank));
      end
      for (int b = 0; b < 4; b++) begin
        if (req_valid[b] && req_kind[b] == REQ_UPDATE)
          last_update = edges;
      end
      if (last_update >= 0 && |(req_valid & {req_kind[3] == REQ_DRAIN_NEXT, req_kind[2] == REQ_DRAIN_NEXT,
                                              req_kind[1] == REQ_DRAIN_NEXT, req_kind[0] == REQ_DRAIN_NEXT})) begin
        $display("PROBE gap tile %0d: %0d cycles from the last UPDATE to the first DRAIN_NEXT", tile, edges - last_update);
        tile++;
        last_update = -1;
      end
    end
  end

  // The encoder's mean input register loads on the encoder's own clock
  always @(posedge encoder_clk) begin
    real loaded;
    real cycles;
    int bank;
    loaded = $realtime;
    #(SETTLE);
    if (mean_valid && !core_rst) begin
      if (issue_time.size() == 0) begin
        unmatched++;
        $display("PROBE mean at %0.3f ns with no mean read in flight", loaded);
      end else begin
        cycles = (loaded - issue_time[0]) / period;
        bank = issue_bank_of[0];
        void'(issue_time.pop_front());
        void'(issue_bank_of.pop_front());
        reads[bank]++;
        if (cycles < LATENCY - 0.001 || cycles > LATENCY + 0.001) begin
          wrong[bank]++;
          if (wrong[bank] <= 3)
            $display("PROBE bank %0d mean read issued at %0.3f ns registered after %0.3f cycles", bank,
                     loaded - cycles * period, cycles);
        end
      end
    end
  end

  final begin
    for (int b = 0; b < 4; b++)
      $display("PROBE mean bank %0d: %0d reads, %0d not after %0d cycles", b, reads[b], wrong[b], LATENCY);
    $display("PROBE mean unmatched %0d, in flight %0d, cut by reset %0d", unmatched, issue_time.size(), lost);
  end

endmodule

bind porgy_vfe vfe_probes u_probes (
  .core_clk    (core_clk),
  .core_rst    (core_rst),
  .issue_valid (issue_valid),
  .issue_bank  (issue_bank),
  .req_valid   (req_valid),
  .req_kind    (req_kind),
  .encoder_clk (u_encoder.clk),
  .mean_valid  (u_encoder.mean_valid_q)
);
