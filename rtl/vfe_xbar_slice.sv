// Crossbar slice under one bank's port edge. It registers every signal to
// and from the bank: the request from the hub register (insert or update),
// a drain request, the mean read request, and the bank's response, credit and
// mean outputs. Response data is taken in every cycle and qualified by its
// valid. The mean register holds zero when no mean arrives, so the four
// slices can be ORed into the encoder.
module vfe_xbar_slice
  import vfe_pkg::*;
#(
  parameter logic [BANK_W-1:0] BANK = '0
) (
  input  logic                   clk,
  input  logic                   rst,

  // hub request register
  input  logic                   hub_valid,
  input  logic [1:0]             hub_kind,
  input  logic [9:0]             hub_addr,
  input  logic [BEAT_W-1:0]      hub_data,

  // drain and mean read requests
  input  logic                   drain_valid,
  input  logic [BANK_W-1:0]      drain_bank,
  input  logic                   issue_valid,
  input  logic [BANK_W-1:0]      issue_bank,
  input  logic [SLOT_W-1:0]      issue_slot,

  // bank port
  output logic                   req_valid,
  output logic [1:0]             req_kind,
  output logic [9:0]             req_addr,
  output logic [BEAT_W-1:0]      req_data,
  input  logic                   req_credit,
  input  logic                   rsp_valid,
  input  logic [1:0]             rsp_kind,
  input  logic [BEAT_W-1:0]      rsp_data,
  input  logic [KEY_W-1:0]       rsp_key,
  input  logic                   rsp_last,
  output logic                   mrd_valid,
  output logic [SLOT_W-1:0]      mrd_slot,
  input  logic                   mrd_rvalid,
  input  logic [47:0]            mrd_mean,

  // registered bank outputs
  output logic                   credit,
  output logic                   response_valid,
  output logic [1:0]             response_kind,
  output logic [BEAT_W-1:0]      response_data,
  output logic [KEY_W-1:0]       response_key,
  output logic                   response_last,
  output logic                   mean_valid,
  output logic [47:0]            mean
);

  logic drain_hit;

  assign drain_hit = drain_valid & (drain_bank == BANK);

  // request register
  // Inserts and updates never share a phase with drain requests, and the
  // bank ignores the address and data of a DRAIN_NEXT.
  always_ff @(posedge clk) begin
    if (rst) begin
      req_valid <= 1'b0;
      req_kind <= '0;
    end else begin
      req_valid <= hub_valid | drain_hit;
      if (hub_valid) begin
        req_kind <= hub_kind;
      end else if (drain_hit) begin
        req_kind <= REQ_DRAIN_NEXT;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (hub_valid) begin
      req_addr <= hub_addr;
      req_data <= hub_data;
    end
  end

  // mean read request
  always_ff @(posedge clk) begin
    if (rst) begin
      mrd_valid <= 1'b0;
      mrd_slot <= '0;
    end else begin
      mrd_valid <= issue_valid & (issue_bank == BANK);
      mrd_slot <= issue_slot;
    end
  end

  // bank outputs
  always_ff @(posedge clk) begin
    if (rst) begin
      credit <= 1'b0;
      response_valid <= 1'b0;
      mean_valid <= 1'b0;
      mean <= '0;
    end else begin
      credit <= req_credit;
      response_valid <= rsp_valid;
      mean_valid <= mrd_rvalid;
      mean <= mrd_rvalid ? mrd_mean : '0;
    end
  end

  always_ff @(posedge clk) begin
    response_kind <= rsp_kind;
    response_data <= rsp_data;
    response_key <= rsp_key;
    response_last <= rsp_last;
  end

endmodule
