# clock nets stay on M5 and M6, the trunk's layers, so that no clock wire takes a track
# beside a reserved M7 one
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M5-M6

# no standard-cell pin is reached on M5 or M6, and over the staging macros, whose
# obstructions cover M1 to M4, M6 is the only horizontal layer; with the platform's 25%
# reserve on both, the router took the trunk arms, feeds and region nets round the macros
# (record route-15)
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6 0.10

# the trunk cells were kept from the repair after the tree; the repair after global routing
# buffers the nets into them (gate enables, the shift clock at the root multiplexer), which
# needs them released, while the trunk nets stay as they are
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    incr released
  }
}
puts "global route: $released trunk cells released for repair"

