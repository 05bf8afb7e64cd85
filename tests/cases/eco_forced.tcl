# test case for the post-route ECO stage (make eco-forced): margins above what the routed design
# reads, so that the stage must size cells, insert buffers, legalize and reroute
set eco(setup_margin) 40
set eco(hold_margin) 20
