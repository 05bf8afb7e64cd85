# ECO 3 (release 2.3), on top of the derivative's settings

# the gates in front of six registers are timed on the frozen database before routing, with
# placement-estimated wires; a path under these margins needs delay or buffering from spares
set eco(setup_margin) 60
set eco(hold_margin) 15

# the changed nets are routed on these layers alone, every other net held
set eco(route_layers) M2-M4

# the change stays inside core_clk
set eco(crossings) 0
