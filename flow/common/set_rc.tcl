# Parasitic estimates for every stage: the platform's layer values, the
# clock wires at M5's resistance, which the tree is routed on, and the top
# layers' values from the extraction rules, which the platform leaves out
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-01
