# E8 shifts by the start shift as it stands, which the next window's join has already replaced
s/assign shifted  = distance >> distance_shift;/assign shifted  = distance >> start_shift;/
