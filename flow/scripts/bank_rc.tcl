source $::env(PLATFORM_DIR)/setRC.tcl

# the clock tree is routed on M5, at 19 ohm/um against the platform's 51
set_wire_rc -clock -layer M5
