# Flow settings that the placed floorplan does not meet: the check must fail on each.
export GREENSTONE_UTILIZATION = 70
export GREENSTONE_CHANNEL = 20
export GREENSTONE_SCAN_CHAINS = 16
export MAX_ROUTING_LAYER = M9
