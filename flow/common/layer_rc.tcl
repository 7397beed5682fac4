source $::env(PLATFORM_DIR)/setRC.tcl

# The platform takes clock wires at 51 ohm/um. The tree is routed on M5, which has 19.
set_wire_rc -clock -layer M5
