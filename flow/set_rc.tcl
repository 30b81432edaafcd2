# Wire parasitics for estimates
# The platform's clock wire (51 ohm/mm) is far above M5, where the tree is routed, and it gives M8 and M9 no
# resistance, which stops the power-grid analysis (PSM-0021). Both are set from the extraction rules here.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_layer_rc -layer M8 -resistance 8.4e-03
set_layer_rc -layer M9 -resistance 8.9e-03
