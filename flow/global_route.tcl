# clock nets stay on M5 and M6, the trunk's layers, so that no clock wire takes a track
# beside a reserved M7 one
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M5-M6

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

