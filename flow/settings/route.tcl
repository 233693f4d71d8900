# Routing

set route_corners {SS FF}
set layer_adjustments {M2 0.5 M3 0.4 M4 0.3 M5 0.25 M6 0.2 M7 0.2}
set detail_route_iterations 64

# The detailed router takes one layer range for every net, which must reach M7 for the trunks.
# The signals' guides from global routing stay below M7.
set detail_route_layers M2-M7
set hold_margin_ps 10
