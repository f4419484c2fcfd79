// AHB-Lite slave on hclk. Unmapped addresses are answered at once; every core
// register access is held in the address and data registers while a four-phase
// request and acknowledge pair crosses to the core clock. The access ends with
// ERROR if the core is seen in reset at any point of it, or if the core reports one.
module vfe_ahb_bridge
  import vfe_pkg::*;
(
  input  logic hclk,
  input  logic hresetn,
  input  logic ahb_hsel,
  input  logic ahb_hwrite,
  input  logic ahb_hready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] ahb_haddr,
  input  logic [1:0] ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] ahb_hwdata,
  output logic [31:0] ahb_hrdata,
  output logic ahb_hreadyout,
  output logic ahb_hresp,
  output logic request,
  output logic [13:0] hold_addr,
  output logic hold_write,
  output logic [31:0] hold_wdata,
  input  logic acknowledge,
  input  logic core_in_reset,
  input  logic [31:0] core_rdata,
  input  logic core_error
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_START,
    STATE_ISSUE,
    STATE_WAIT,
    STATE_ERROR
  } state_t;

  logic rst;

  assign rst = ~hresetn;

  // Address decode
  logic [4:0] word;
  logic core_address;
  logic accept;

  assign word = ahb_haddr[6:2];
  assign core_address = (ahb_haddr[15:12] == WEIGHT_BASE[15:12])
                      | ((ahb_haddr[15:7] == '0) & (word <= REG_CLAMPED_POINTS[6:2]))
                      | ((ahb_haddr[15:7] == '0) & (word >= REG_ORIGIN_X[6:2]) & (word <= REG_COMMIT[6:2]));
  assign accept = ahb_hsel & ahb_hready & ahb_htrans[1];

  // Transfer state
  state_t state;
  logic failed;

  always_ff @(posedge hclk) begin
    if (rst) begin
      state <= STATE_IDLE;
      failed <= 1'b0;
      request <= 1'b0;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      ahb_hrdata <= '0;
    end else begin
      case (state)
        STATE_IDLE: begin
          ahb_hreadyout <= 1'b1;
          ahb_hresp <= 1'b0;
          ahb_hrdata <= '0;
          if (accept & core_address) begin
            ahb_hreadyout <= 1'b0;
            failed <= core_in_reset;
            state <= STATE_START;
          end
        end

        // First data phase cycle: write data is captured at its end
        STATE_START: begin
          if (failed | core_in_reset) begin
            ahb_hresp <= 1'b1;
            state <= STATE_ERROR;
          end else if (!acknowledge) begin
            request <= 1'b1;
            state <= STATE_WAIT;
          end else begin
            state <= STATE_ISSUE;
          end
        end

        // The previous handshake has not returned to zero yet
        STATE_ISSUE: begin
          if (core_in_reset) begin
            ahb_hresp <= 1'b1;
            state <= STATE_ERROR;
          end else if (!acknowledge) begin
            request <= 1'b1;
            state <= STATE_WAIT;
          end
        end

        STATE_WAIT: begin
          if (core_in_reset) begin
            request <= 1'b0;
            ahb_hresp <= 1'b1;
            state <= STATE_ERROR;
          end else if (acknowledge) begin
            request <= 1'b0;
            if (core_error) begin
              ahb_hresp <= 1'b1;
              state <= STATE_ERROR;
            end else begin
              ahb_hrdata <= core_rdata;
              ahb_hreadyout <= 1'b1;
              state <= STATE_IDLE;
            end
          end
        end

        // Second cycle of the ERROR response
        STATE_ERROR: begin
          ahb_hreadyout <= 1'b1;
          state <= STATE_IDLE;
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // Holding registers, without reset so that a bridge reset cannot change
  // them while the core may still be sampling them
  always_ff @(posedge hclk) begin
    if (!rst && state == STATE_IDLE && accept && core_address) begin
      hold_addr <= ahb_haddr[15:2];
      hold_write <= ahb_hwrite;
    end
    if (!rst && state == STATE_START) begin
      hold_wdata <= ahb_hwdata;
    end
  end

endmodule
