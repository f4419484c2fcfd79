# Worst setup or hold slack of a hand-off, timed as sign-off times it

foreach library $::env(HANDOFF_LIBS) { read_liberty $library }
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_TOP)
read_sdc $::env(HANDOFF_SDC)
read_spef $::env(HANDOFF_SPEF)

set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
report_parasitic_annotation

set side $::env(HANDOFF_SIDE)
set slack [sta::time_sta_ui [sta::worst_slack_cmd $side]]
report_checks -path_delay $side -format end -group_path_count 5
puts "HANDOFF_SLACK $side $slack"
