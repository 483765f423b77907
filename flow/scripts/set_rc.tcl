source $::env(PLATFORM_DIR)/setRC.tcl

# Clock nets are planned on M5, whose resistance is under half of the
# platform's default clock estimate
set_wire_rc -clock -layer M5
