# Clock tree evened out on the routed layout
#
# The tree builder balances the gated branches against the free ones by its
# own wire estimate, and once routed the free branch of the controller and
# host interface came out 50 ps after the front end's gated one, against the
# top's share of 40 ps. The routed tree is tuned again here, with extraction.
set_propagated_clock [all_clocks]
repair_clock_tree -max_skew 20 -rounds 3 -extract_args "-ext_model_file $::env(RCX_RULES)"
report_clock_skew -digits 1
