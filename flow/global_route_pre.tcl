# ============================================================================
# global_route_pre.tcl -- routing layers and their adjustments
# ============================================================================

# The tree was built for M5 wires (cts_pre.tcl). Left on M2 to M4, its leaf
# nets carried twice that resistance, and 57 tree pins of the first pass
# ended over the 60 ps clock slew at TT.
set_routing_layers -signal M2-M7 -clock M5-M7

# With the platform's 0.25 on every layer, global routing put 43% of M2 and
# 40% of M3 to use and left M4 to M7 under 20%, and the detailed router's
# markers were mostly end-of-line keep-out and shorts on M2 at the cells'
# pins. These adjustments move long routes up (M2 demand -46%, M3 -24%, no
# overflow, wire +0.4%, runs/second_pass_spread.rst). The placer keeps the
# platform's figure, since it reads the adjustments set at floorplan.
set_global_routing_layer_adjustment M2    0.65
set_global_routing_layer_adjustment M3    0.50
set_global_routing_layer_adjustment M4-M7 0.15
