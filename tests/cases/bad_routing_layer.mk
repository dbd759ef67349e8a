# a partition configuration that routes on the top's layers, for the floorplan check to reject
export MAX_ROUTING_LAYER = M7
