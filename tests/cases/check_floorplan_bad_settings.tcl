# Floorplan settings with a turned macro and signals on TopMetal1

source flow/settings.tcl
set macro_orientations {R0 MX R90}
set max_routing_layer TopMetal1
