# Layout settings with the wrong top routing layer, for the floorplan check's failing case
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
