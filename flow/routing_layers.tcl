# Signal and clock layers

# Keep clock nets on Metal4 and Metal5, whose resistance is a quarter to a
# half of Metal2's and Metal3's, so that the tree step's wire model
# (flow/clock_trunk.tcl) holds for every clock net.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
