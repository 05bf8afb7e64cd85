# planted fault, read on top of the derivative's settings: a starting utilization of 60% rather than 54%,
# which the fixed outline ignores and the floorplan check must refuse
set floorplan(utilization) 0.60
