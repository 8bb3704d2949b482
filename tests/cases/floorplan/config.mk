# Settings with a starting utilization other than the plan's
export TRC_UTILIZATION = 70
export TRC_WIDTH_OVER_HEIGHT = 1.5
export MAX_ROUTING_LAYER = M7
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export MACRO_PLACE_HALO = 1 1
export PLACE_SITE = asap7sc7p5t
