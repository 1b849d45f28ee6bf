# Partition wire parasitics

source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate clock wires on M5, where the tree runs. The platform's clock
# figure of 51 ohm/um is nearly three times M5's 19.
set_wire_rc -clock -layer M5
