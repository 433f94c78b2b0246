# Routing layers and global-route reserves, shared by every stage that routes or estimates on a global route

# Signals stay on M2 to M7: M1 carries the cell pins and rails, and M8 and M9 belong to the power mesh.
# Clock nets start on M4 for their lower resistance. The global router applies that range only to clock nets
# that drive no register, so the trees' leaf nets share M2 to M7 with the signals.
set_routing_layers -signal M2-M7 -clock M4-M7

# Run 4 left M2 and M3 at 54% and 47% of their derated capacity while M5 and M7 stayed under 20%, and the
# detailed router spent half an hour a pass on M2 end-of-line and short markers. M2 and M3 therefore keep
# half and a third of their tracks for pin access, which moves the longer wires up. The macros block M1
# to M4, so over the line-predictor cluster and the counter row only M6 runs horizontally, and the corner's
# wires to the far leg have no other way across. M6 and M7 therefore get no reserve. With a 20% reserve on M4,
# run r17's global route overflowed on M4 (139) and M6 (147) beside and over the lower leg's counter macros,
# where the queue's gated clocks cross from their gates left of u_gct0; with 10% it routed without overflow.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6-M7 0.0
