# Voxel bank partition, functional timing with scan_en left free for layout

# Clock
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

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

# Every port is registered on both sides. The top keeps 600 ps of the cycle for
# its register and the spine wires to the crossbar slice, and the bank keeps
# 400 ps for the port buffer, the wire to its port register and setup.

# Control and status
set control_in [get_ports {ctl_phase* ctl_start}]
set status_out [get_ports {sts_busy sts_done sts_overflow}]
set_input_delay {*}$core_edge -max 600 $control_in
set_input_delay {*}$core_edge -min 0 $control_in
set_output_delay {*}$core_edge -max 600 $status_out
set_output_delay {*}$core_edge -min 0 $status_out

# Root clock gate
# ctl_clk_en and core_rst_n meet the gate's enable through one OR, and the
# gate is clocked ahead of the registers by the depth of the tree behind it,
# so these two get 100 ps less than the other inputs.
set gate_in [get_ports {ctl_clk_en core_rst_n}]
set_input_delay {*}$core_edge -max 500 $gate_in
set_input_delay {*}$core_edge -min 0 $gate_in

# Requests and responses
set request_in [get_ports {req_valid req_kind* req_addr* req_data*}]
set response_out [get_ports {req_credit rsp_valid rsp_kind* rsp_data* rsp_key* rsp_last}]
set_input_delay {*}$core_edge -max 600 $request_in
set_input_delay {*}$core_edge -min 0 $request_in
set_output_delay {*}$core_edge -max 600 $response_out
set_output_delay {*}$core_edge -min 0 $response_out

# Mean reads
set mean_in [get_ports {mrd_valid mrd_slot*}]
set mean_out [get_ports {mrd_rvalid mrd_mean*}]
set_input_delay {*}$core_edge -max 600 $mean_in
set_input_delay {*}$core_edge -min 0 $mean_in
set_output_delay {*}$core_edge -max 600 $mean_out
set_output_delay {*}$core_edge -min 0 $mean_out

# Test ports
set_input_delay {*}$core_edge -max 600 [get_ports {scan_en scan_in*}]
set_input_delay {*}$core_edge -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core_edge -max 600 [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0 [get_ports scan_out*]
