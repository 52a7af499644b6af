# Scan flops

# Swap the flops for scan flops and leave the hub's logic free, so that the placer clusters it at the hub's ports by its wires
source $::env(FLOW_DIR)/scan_swap.tcl
