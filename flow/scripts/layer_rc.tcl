# Wire estimates before routing
# The platform estimates clock wires at 51 ohm/um, while the tree is routed
# on M4 to M6 at 12 to 20 ohm/um. Estimated so, long clock nets such as the
# SRAM feeds came 20 to 35 ps later after placement than once routed, and hold
# repair padded the SRAM inputs and scan paths for a skew that the routed
# tree does not have (layout census of 1.0). Clock wires are estimated on M5.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
