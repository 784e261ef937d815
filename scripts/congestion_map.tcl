source flow/settings.tcl
source flow/procs.tcl

# the global router's usage over the placed layout, drawn as the GUI's congestion heat map
read_views
read_def $::env(DEF)
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $::env(ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion
gui::set_heatmap Routing rebuild
save_image -width 450 -display_option {{Heat Maps/Routing Congestion} true} -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} -display_option {Nets/Signal false} -display_option {Nets/Clock false} $::env(IMAGE)
