# M2 takes 22% off its capacity where the platform takes 25%: at 25% the
# engine's global routing of final-engine-17 ended with two gcells on the
# band's north edge one track over, both crossed by fiber data nets to the
# upper tiles (GRT-0704 proposed 22%).
set_global_routing_layer_adjustment M2 0.22
