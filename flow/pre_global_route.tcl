# Over the datapath bands the macros block M2 to M4, so M6 carries every horizontal crossing
# (design review row DR-10). Its margin for the detailed router is lowered there to fit them.
set_global_routing_layer_adjustment M6 0.10
