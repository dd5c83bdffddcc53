# repeaters that the resizer put over a bank move to a channel only in detailed placement, and the longer wires to
# the outer banks then exceed the slew limit; a second design repair on the legal placement mends them
estimate_parasitics -placement
repair_design_helper
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout
