# Signal wire above a layer
#
# wires_above returns the number of signal wire paths and vias of the block
# that reach above the named routing layer, read from each net's wire.

proc wires_above {layer_name} {
  set top_level [[[ord::get_db_tech] findLayer $layer_name] getRoutingLevel]
  if {$top_level <= 0} {
    error "wires_above: $layer_name is not a routing layer"
  }
  set decoder [odb::dbWireDecoder]
  set above 0
  set nets 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr nets
    $decoder begin $wire
    set op [$decoder next]
    while {$op != $odb::dbWireDecoder_END_DECODE} {
      set level 0
      if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION
          || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
        set level [[$decoder getLayer] getRoutingLevel]
      } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
        set level [[[$decoder getTechVia] getTopLayer] getRoutingLevel]
      } elseif {$op == $odb::dbWireDecoder_VIA} {
        set level [[[$decoder getVia] getTopLayer] getRoutingLevel]
      }
      if {$level > $top_level} {
        incr above
      }
      set op [$decoder next]
    }
  }
  if {!$nets} {
    error "wires_above: no net has a wire"
  }
  return $above
}
