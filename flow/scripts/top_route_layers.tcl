# global-route capacity by layer
# In the first detailed route of the top, the band's long nets had taken M2 in the global route and crowded the
# cells' pin access there, while M6 and M7 kept spare tracks. M2 and M3 therefore keep back more than the
# platform's 0.25, and M4 a little, so that long nets go up to M4 to M7, where 0.10 is left for the detailed router.
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5-M7 0.10
