# Setup repair on the legal placement
#
# Long top wires get only slew and load buffers from the placement repair, and
# the spine's register-to-register paths of up to 200 um are left at twice
# their wire delay. A setup repair here gives the clock tree a placement
# whose timing it can balance against.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
utl::info FLW 980 "Placement violations after setup repair [check_placement -verbose]."
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
