# M6 OVER THE REPLAY MACROS
# Over the replay macros M6 is the only horizontal signal layer, and the flit
# bus to the egress FIFOs crosses them there. With the platform's reserve of a
# quarter of its tracks, the gcells at the macros' edges overflowed by one track
# while the detailed router routed them clean, so M6 keeps a tenth in reserve.
set_global_routing_layer_adjustment M6 0.10
