# GLOBAL ROUTE ADJUSTMENT
# The spine's horizontal tracks beside the SRAM pairs are the only crowded part of the top, at most
# three tracks over in a cell while the top uses a fifth of all its tracks, so the detailed router
# keeps a fifth of each layer here instead of a quarter.
set_global_routing_layer_adjustment $min_layer-$max_layer 0.2

# GLOBAL ROUTE OPTIONS
# Run 33's first global route put long nets on the thin lower layers and sent critical ones round
# the congested rows under the tiles: the net from a repeater to u_tile_3/tile_enable went 340 um
# over the die's north edge band for a 116 um span, and setup on the route's estimates read
# -383.0 ps before repair (TNS -119,637 ps). The same clock tree routed with the layers chosen by
# resistance and the worst tenth of nets by slack given way in the congestion iterations read
# -28.3 ps (TNS -4,308 ps) before repair, on 15.69% of tracks instead of 15.94%, with no overflow.
set global_route_options {-critical_nets_percentage 10 -resistance_aware}
