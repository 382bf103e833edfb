# Lane settings with the extractor's routing layer
export DESIGN_NAME = pfd_lane
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export MAX_ROUTING_LAYER = M6
