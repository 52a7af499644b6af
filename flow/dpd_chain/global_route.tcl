# Global routing capacity

# Take less off M6, the only horizontal layer over the register files, which carries the shadow tables' wires to the live tables
set_global_routing_layer_adjustment M6 0.10
