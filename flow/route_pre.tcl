# GLOBAL ROUTING CAPACITY
# With the platform's 0.25 on every layer, run route-1 put 67% of the global
# route's demand on M2 and M3 (usage 40% and 38%) and left M5 at 10% and M7 at
# 1%. Detailed routing then met 37,534 violations in its first pass, most of
# them on M2 and M3 where every cell's pins are reached, and took over four
# hours. Reserving more of M2 and M3 for pin access moves the through traffic
# up: on route-1's tree database, 0.65/0.5/0.3/0.1 cut the M2 demand by 45%
# and the M3 demand by 24% for 0.1% more wire, with no overflow left after the
# router's extra iterations; the values here stay a little below that.
# Set here, so that the placer keeps the floorplan's values.
set_global_routing_layer_adjustment M2 0.6
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M7 0.1
