# Flow settings with a routing layer above the partition's M5, read by
# check_floorplan.tcl together with the faulted database
export PART_UTILIZATION = 54
export PART_ASPECT = 1.8
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export SCAN_CHAINS = core_clk 4 ring_clk 1
