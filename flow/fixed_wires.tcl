# FIXED WIRES
# The top's H-tree is routed in its own stage and written as FIXED wires, which every later stage must keep
# op for op. A signature is each FIXED net's wire, op code and data for every op.
proc fixed_wire_signatures {block} {
  set signatures [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    $decoder next
    if {[$decoder getWireType] ne "FIXED"} {
      continue
    }
    set wire [$net getWire]
    set signature {}
    for {set index 0} {$index < [$wire length]} {incr index} {
      lappend signature [$wire getOpcode $index] [$wire getData $index]
    }
    dict set signatures [$net getName] $signature
  }
  return $signatures
}

# Stops the stage when a FIXED wire of before is gone or differs.
proc check_fixed_wires {block before stage} {
  set after [fixed_wire_signatures $block]
  set changed {}
  dict for {net_name signature} $before {
    if {![dict exists $after $net_name] || [dict get $after $net_name] ne $signature} {
      lappend changed $net_name
    }
  }
  if {$changed ne {}} {
    error "$stage: FIXED wires changed: $changed"
  }
  puts "$stage: [dict size $before] FIXED wires kept op for op"
}
