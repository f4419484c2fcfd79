# Encoder partition, scan shift mode

# Clock
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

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

# Scan chains
# The chains run from the top's scan pins, whose own budget is 2500 ps, over
# the top's wires to these ports.
set_input_delay {*}$core_edge -max 4000 [get_ports scan_in*]
set_input_delay {*}$core_edge -min 0 [get_ports scan_in*]
set_output_delay {*}$core_edge -max 4000 [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0 [get_ports scan_out*]

# Functional ports, with the budgets of the functional mode
set control_in [get_ports {ctl_phase* ctl_start cfg_feat_shift* cfg_out_shift* cfg_weight_set*}]
set status_out [get_ports {sts_busy sts_done sts_overflow}]
set_input_delay {*}$core_edge -max 600 $control_in
set_input_delay {*}$core_edge -min 0 $control_in
set_output_delay {*}$core_edge -max 600 $status_out
set_output_delay {*}$core_edge -min 0 $status_out

set gate_in [get_ports {ctl_clk_en core_rst_n}]
set_input_delay {*}$core_edge -max 500 $gate_in
set_input_delay {*}$core_edge -min 0 $gate_in

set point_in [get_ports {pnt_* mean_*}]
set_input_delay {*}$core_edge -max 600 $point_in
set_input_delay {*}$core_edge -min 0 $point_in

set update_out [get_ports upd_*]
set_output_delay {*}$core_edge -max 600 $update_out
set_output_delay {*}$core_edge -min 0 $update_out

set weight_in [get_ports {wgt_req wgt_write wgt_addr* wgt_wdata*}]
set weight_out [get_ports {wgt_ack wgt_rdata*}]
set_input_delay {*}$core_edge -max 600 $weight_in
set_input_delay {*}$core_edge -min 0 $weight_in
set_output_delay {*}$core_edge -max 600 $weight_out
set_output_delay {*}$core_edge -min 0 $weight_out
