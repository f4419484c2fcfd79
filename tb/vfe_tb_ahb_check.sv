`timescale 1ns/1ps

// AHB-Lite slave response rules, sampled just before each hclk edge
module vfe_tb_ahb_check (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [1:0]  htrans,
  input  logic [15:0] haddr,
  input  logic        hready,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata,
  input  logic        irq,
  input  logic        enable,
  output int          errors
);

  localparam real SAMPLE_DELAY = 2.35;

  logic previous_hreadyout = 1'b1;
  logic previous_hresp = 1'b0;
  logic data_phase = 1'b0;
  logic address_phase = 1'b0;
  logic data_mapped = 1'b0;
  bit   seen_reset = 1'b0;
  bit   in_reset = 1'b0;

  initial errors = 0;

  function automatic void complain(string message);
    errors++;
    $display("BENCH FAIL %0.3f ns: AHB %s", $realtime, message);
  endfunction

  // Registers and the weight window; everything else is answered at once
  function automatic bit mapped(logic [15:0] address);
    return (address >= 16'h0000 && address < 16'h001C) || (address >= 16'h0020 && address < 16'h0044)
           || (address >= 16'h8000 && address < 16'h9000);
  endfunction

  always @(posedge hclk) begin
    #(SAMPLE_DELAY);
    if (enable) begin
      if (!hresetn) begin
        // hresetn is synchronous, so the slave answers it from the first edge that samples it
        if (in_reset && hreadyout !== 1'b1)
          complain("HREADYOUT is not high during hresetn");
        if (in_reset && hrdata !== 32'h0)
          complain($sformatf("HRDATA %08h during hresetn", hrdata));
        seen_reset = 1'b1;
        in_reset = 1'b1;
        data_phase = 1'b0;
        data_mapped = 1'b0;
        previous_hreadyout = 1'b1;
        previous_hresp = 1'b0;
      end else if (seen_reset) begin
        in_reset = 1'b0;
        if ($isunknown({hreadyout, hresp}))
          complain("HREADYOUT or HRESP unknown");
        if ($isunknown(irq))
          complain("irq unknown");

        // Wait states and errors belong to a data phase
        if (!hreadyout && !data_phase)
          complain("HREADYOUT low outside a data phase");
        if (hresp && !data_phase)
          complain("HRESP high outside a data phase");

        // Read data only in the last cycle of a register or weight access
        if (hrdata !== 32'h0 && !(data_phase && data_mapped && hreadyout === 1'b1))
          complain($sformatf("HRDATA %08h outside the last cycle of a register access", hrdata));

        // Unmapped addresses: one cycle, OKAY
        if (data_phase && !data_mapped && (hreadyout !== 1'b1 || hresp !== 1'b0))
          complain("unmapped address not answered with a zero-wait OKAY");

        // Two-cycle ERROR response
        if (hresp && !hreadyout && previous_hresp && !previous_hreadyout)
          complain("ERROR first cycle lasts more than one cycle");
        if (hresp && hreadyout && !(previous_hresp && !previous_hreadyout))
          complain("ERROR response without its first cycle");
        if (previous_hresp && !previous_hreadyout && !(hresp && hreadyout))
          complain("ERROR response not completed in its second cycle");

        // Data phase bookkeeping for the next cycle
        address_phase = hsel && htrans[1] && hready;
        if (hready) begin
          data_phase = address_phase;
          data_mapped = address_phase && mapped(haddr);
        end
        previous_hreadyout = hreadyout;
        previous_hresp = hresp;
      end
    end
  end

endmodule
