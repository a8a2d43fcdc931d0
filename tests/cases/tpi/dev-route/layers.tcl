# usage: openroad -exit -no_init layers.tcl  (env: ODB)
read_db $env(ODB)
set block [ord::get_db_block]
puts "layers: [$block getMinRoutingLayer] [$block getMaxRoutingLayer] [$block getMinLayerForClock] [$block getMaxLayerForClock]"
