# global-route capacity by layer
# M2 and M3 keep the platform's 0.25, since the cells' pins and the partitions' pin edges are reached on them.
# The band's long nets run on M4 to M7, and over the lookup core they use nearly all of the capacity that the
# platform's adjustment leaves, so those layers keep back only 0.10 for the detailed router.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.10

