`timescale 1ns/1ps

// Stream handshake outputs may change only at core_clk rising edges
module vfe_tb_edge_check (
  input  logic core_clk,
  input  logic points_ready,
  input  logic voxels_valid,
  input  logic enable,
  input  int   period_ps,
  output int   errors
);

  localparam real GUARD = 0.02;

  real  edge_time = -1.0;
  logic after_ready;
  logic after_valid;

  initial errors = 0;

  function automatic void complain(string message);
    errors++;
    $display("BENCH FAIL %0.3f ns: %s", $realtime, message);
  endfunction

  always @(posedge core_clk)
    edge_time = $realtime;

  // Any change away from an edge
  always @(points_ready or voxels_valid) begin
    if (enable && edge_time >= 0.0 && $realtime != edge_time)
      complain($sformatf("tready=%b or m_axis_vox_tvalid=%b changed between core_clk edges (last edge %0.3f ns)",
                         points_ready, voxels_valid, edge_time));
  end

  // Sampled form: just after an edge against just before the next one
  always @(posedge core_clk) begin
    #(GUARD);
    after_ready = points_ready;
    after_valid = voxels_valid;
    #(period_ps / 1000.0 - 2.0 * GUARD);
    if (enable && (points_ready !== after_ready || voxels_valid !== after_valid))
      complain("tready or m_axis_vox_tvalid changed inside a core_clk cycle");
  end

endmodule
