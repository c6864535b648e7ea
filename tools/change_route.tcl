# The router cures antenna faults at the end of a route, with diodes unless told to use metal
# bridges alone, and a metal-only change may add no cell.
set change_route_options {-bridge_antennas}
