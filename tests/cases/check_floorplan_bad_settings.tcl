# Floorplan settings with a turned macro row and signals on TopMetal1

source flow/settings.tcl
set macro_orientations {R0 MX R90}
set macro_rows [string map {"middle_east {{3 tp}}         R0" "middle_east {{3 tp}}         R90"} $macro_rows]
set max_routing_layer TopMetal1
