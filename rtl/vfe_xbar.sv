// Crossbar: a hub register in the middle of the spine and one slice per bank.
// Inserts from the front end and updates from the encoder are merged and
// steered in the hub register, so each slice request register is one hop
// from it. Drain and mean read requests go straight to the slices, and the
// slices' means are ORed into the encoder's mean input register, which keeps
// the mean read round trip at six edges for every bank.
module vfe_xbar
  import vfe_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic [BANKS-1:0]              slice_rst,

  // shared request buses
  input  logic                          insert_valid,
  input  logic [BANK_W-1:0]             insert_bank,
  input  logic [98:0]                   insert_data,
  input  logic                          update_valid,
  input  logic [BANK_W-1:0]             update_bank,
  input  logic [9:0]                    update_addr,
  input  logic [BEAT_W-1:0]             update_data,
  input  logic                          drain_valid,
  input  logic [BANK_W-1:0]             drain_bank,
  input  logic                          issue_valid,
  input  logic [BANK_W-1:0]             issue_bank,
  input  logic [SLOT_W-1:0]             issue_slot,
  output logic                          update_seen,

  // bank ports
  output logic [BANKS-1:0]              req_valid,
  output logic [BANKS-1:0][1:0]         req_kind,
  output logic [BANKS-1:0][9:0]         req_addr,
  output logic [BANKS-1:0][BEAT_W-1:0]  req_data,
  input  logic [BANKS-1:0]              req_credit,
  input  logic [BANKS-1:0]              rsp_valid,
  input  logic [BANKS-1:0][1:0]         rsp_kind,
  input  logic [BANKS-1:0][BEAT_W-1:0]  rsp_data,
  input  logic [BANKS-1:0][KEY_W-1:0]   rsp_key,
  input  logic [BANKS-1:0]              rsp_last,
  output logic [BANKS-1:0]              mrd_valid,
  output logic [BANKS-1:0][SLOT_W-1:0]  mrd_slot,
  input  logic [BANKS-1:0]              mrd_rvalid,
  input  logic [BANKS-1:0][47:0]        mrd_mean,

  // registered responses
  output logic [BANKS-1:0]              credit,
  output logic [BANKS-1:0]              response_valid,
  output logic [BANKS-1:0][1:0]         response_kind,
  output logic [BANKS-1:0][BEAT_W-1:0]  response_data,
  output logic [BANKS-1:0][KEY_W-1:0]   response_key,
  output logic [BANKS-1:0]              response_last,

  // encoder mean input
  output logic                          mean_valid,
  output logic [47:0]                   mean
);

  logic [BANKS-1:0]       slice_mean_valid;
  logic [BANKS-1:0][47:0] slice_mean;
  logic [BANKS-1:0]       hub_valid;
  logic [1:0]             hub_kind;
  logic [9:0]             hub_addr;
  logic [BEAT_W-1:0]      hub_data;
  logic                   hub_update;
  logic                   update_in_slice;

  // hub register
  // Inserts and updates never share a phase, so the update valid, which comes
  // from the encoder pins right above, selects the merged bus.
  always_ff @(posedge clk) begin
    if (rst) begin
      hub_valid <= '0;
      hub_update <= 1'b0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        hub_valid[b] <= (insert_valid & (insert_bank == BANK_W'(b)))
                        | (update_valid & (update_bank == BANK_W'(b)));
      end
      hub_update <= update_valid;
    end
  end

  always_ff @(posedge clk) begin
    hub_kind <= update_valid ? REQ_UPDATE : REQ_INSERT;
    hub_addr <= update_addr;
    hub_data <= update_valid ? update_data : {29'd0, insert_data};
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_slice
    vfe_xbar_slice #(
      .BANK(BANK_W'(b))
    ) u_slice (
      .clk           (clk),
      .rst           (slice_rst[b]),
      .hub_valid     (hub_valid[b]),
      .hub_kind      (hub_kind),
      .hub_addr      (hub_addr),
      .hub_data      (hub_data),
      .drain_valid   (drain_valid),
      .drain_bank    (drain_bank),
      .issue_valid   (issue_valid),
      .issue_bank    (issue_bank),
      .issue_slot    (issue_slot),
      .req_valid     (req_valid[b]),
      .req_kind      (req_kind[b]),
      .req_addr      (req_addr[b]),
      .req_data      (req_data[b]),
      .req_credit    (req_credit[b]),
      .rsp_valid     (rsp_valid[b]),
      .rsp_kind      (rsp_kind[b]),
      .rsp_data      (rsp_data[b]),
      .rsp_key       (rsp_key[b]),
      .rsp_last      (rsp_last[b]),
      .mrd_valid     (mrd_valid[b]),
      .mrd_slot      (mrd_slot[b]),
      .mrd_rvalid    (mrd_rvalid[b]),
      .mrd_mean      (mrd_mean[b]),
      .credit        (credit[b]),
      .response_valid(response_valid[b]),
      .response_kind (response_kind[b]),
      .response_data (response_data[b]),
      .response_key  (response_key[b]),
      .response_last (response_last[b]),
      .mean_valid    (slice_mean_valid[b]),
      .mean          (slice_mean[b])
    );
  end

  // mean to the encoder
  always_comb begin
    mean_valid = |slice_mean_valid;
    mean = '0;
    for (int b = 0; b < BANKS; b++) begin
      mean = mean | slice_mean[b];
    end
  end

  // update traffic seen, for the end of pass 2
  always_comb begin
    update_in_slice = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      update_in_slice = update_in_slice | (req_valid[b] & (req_kind[b] == REQ_UPDATE));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      update_seen <= 1'b0;
    end else begin
      update_seen <= update_valid | hub_update | update_in_slice;
    end
  end

endmodule
