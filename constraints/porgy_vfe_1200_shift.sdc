# Porgy-VFE top level, 1.2 GHz grade, scan shift mode

# Clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks {core_clk hclk}]

# Scan enable held on
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The SRAM macros have one Liberty view, used at every corner, so they get
# twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set fabric_edge [at_mean_arrival hclk]

# Scan chains
# The hclk chain comes last, after the sixteen bank, four encoder and four top
# core chains.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 24} {incr chain} {
  lappend core_scan_in {*}[get_ports "scan_in\[$chain\]"]
  lappend core_scan_out {*}[get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_edge -max 2500 $core_scan_in
set_input_delay {*}$core_edge -min 0 $core_scan_in
set_output_delay {*}$core_edge -max 2500 $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out
set_input_delay {*}$fabric_edge -max 2500 [get_ports {scan_in[24]}]
set_input_delay {*}$fabric_edge -min 0 [get_ports {scan_in[24]}]
set_output_delay {*}$fabric_edge -max 2500 [get_ports {scan_out[24]}]
set_output_delay {*}$fabric_edge -min 0 [get_ports {scan_out[24]}]

# Functional ports, with the budgets of the functional mode
set points_in [get_ports {s_axis_pts_tvalid s_axis_pts_tlast s_axis_pts_tdata*}]
set_input_delay {*}$core_edge -max 450 $points_in
set_input_delay {*}$core_edge -min 0 $points_in
set_output_delay {*}$core_edge -max 450 [get_ports s_axis_pts_tready]
set_output_delay {*}$core_edge -min 0 [get_ports s_axis_pts_tready]

set features_out [get_ports {m_axis_vox_tvalid m_axis_vox_tlast m_axis_vox_tdata* m_axis_vox_tuser*}]
set_input_delay {*}$core_edge -max 500 [get_ports m_axis_vox_tready]
set_input_delay {*}$core_edge -min 0 [get_ports m_axis_vox_tready]
set_output_delay {*}$core_edge -max 500 $features_out
set_output_delay {*}$core_edge -min 0 $features_out

set fabric_in [get_ports {hresetn ahb_hsel ahb_hwrite ahb_hready ahb_haddr* ahb_htrans* ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata*}]
set fabric_out [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp irq}]
set_input_delay {*}$fabric_edge -max 1000 $fabric_in
set_input_delay {*}$fabric_edge -min 0 $fabric_in
set_output_delay {*}$fabric_edge -max 1000 $fabric_out
set_output_delay {*}$fabric_edge -min 0 $fabric_out

# Asynchronous reset
# core_rst_n only reaches the reset synchronizer, which asserts at once and
# releases on core_clk, so the port has a bound on its delay and no hold check.
set_max_delay 833 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# Clock crossings
# The two clocks stay asynchronous while shifting. Chains never cross between
# them, so the only paths are the functional crossings, bounded as in the
# functional mode.
set_max_delay 833 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
