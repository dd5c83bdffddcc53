# before detailed routing: the bank clock structure's guides, then straight guides for the crossings that zigzag
source $::env(TOP_SCRIPTS_DIR)/top_strip_clock.tcl
source $::env(TOP_SCRIPTS_DIR)/top_crossing_guides.tcl
