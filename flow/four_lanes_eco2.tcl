# ECO 2 (release 2.2), on top of the derivative's settings

# new paths are timed on the frozen database before routing, with placement-estimated wires; a path
# under these margins needs delay or buffering from spares before the change is routed
set eco(setup_margin) 100
set eco(hold_margin) 15

# the changed nets are routed on these layers alone, every other net held
set eco(route_layers) M2-M4

# the synchronizer of the new flag is the change's one path between the clocks
set eco(crossings) 1
