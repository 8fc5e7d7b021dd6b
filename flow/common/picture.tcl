foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set_global_routing_layer_adjustment M2-$::env(PICTURE_TOP_LAYER) 0.25
set_routing_layers -signal M2-$::env(PICTURE_TOP_LAYER) -clock M5-$::env(PICTURE_TOP_LAYER)

proc display_options { pairs } {
  set options {}
  foreach {name value} $pairs {
    lappend options -display_option [list $name $value]
  }
  return $options
}

set plain {Layers/* false Nets/* false Misc/* false Tracks/* false Instances/* true}
save_image -resolution $::env(PICTURE_RESOLUTION) {*}[display_options $plain] $::env(PICTURE_OUT)/layout.png

# the heat map needs a global route of this session's own
global_route -allow_congestion
gui::set_heatmap Routing DisplayMin 10
gui::set_heatmap Routing ShowLegend 1
save_image -resolution $::env(PICTURE_RESOLUTION) \
  {*}[display_options [concat $plain {Instances/StdCells/* false {Heat Maps/Routing Congestion} true}]] \
  $::env(PICTURE_OUT)/congestion.png
