# setup only, with ideal clocks; hold waits for the tree
# the detailed placement step loads the platform's wire model again, so the bank's is restored first
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
optimize_mirroring
check_placement -verbose

# repair buffers join the supplies
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns -max
