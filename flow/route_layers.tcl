# GLOBAL ROUTING LAYERS
# Vertical wires between lanes pass only in the gaps between the macro
# columns, and the register block's nets crowd the gap east of the middle
# column. Metal2 at 0.65, Metal3 at 0.5 and 0.15 above left 410 tracks of
# overflow at placement and 99 behind the tree, and 0.25, 0.2 and 0 still
# left 2 there; these values leave none. The detailed router takes under a
# minute either way.
set_global_routing_layer_adjustment Metal2 0.15
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4-TopMetal1 0.0
