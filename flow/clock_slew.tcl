# CLOCK SINK SLEW
# On the routed coder partition 39 clock pins had a slew of 100 to 111 ps at SS on the extracted wires
# (signoff's limit is 60 ps at TT, and at the leaves the slew hardly changes with the corner): three leaf
# nets of 13 and 14 registers, whose far registers sit 30 um from a BUFx12, and three SRAM clock nets of
# one pin each. A stronger driver left 105 ps, since the wire's resistance sets it. Each such net gets a
# second driver of its own master at the centre of its slow pins, which take its output.
#
# clock_slew_pins is called while the extracted parasitics are in force, and clock_slew_split once the
# incremental global route has started.
#
# SRAM clock pins are left out. Each has a net of its own whose driver the tree already put at the
# macro's edge, and a buffer asked for at the pin lands no nearer: on the coder partition of the third
# pass the pin of g_buffer[1] sits at the macro's top corner, on the die's edge, and legalisation put its
# buffer 41 um away along the top row. The pin then read 243 ps of slew at FF and its clock came 155 ps
# after the registers that feed it, a hold miss of 101 ps at FF on its data inputs.
set clock_slew_limit 50.0

proc clock_slew_pins {} {
  set found [dict create]
  foreach pin [get_pins -quiet [all_registers -clock_pins]] {
    set slew [tcl::mathfunc::max [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
    if {![string is double -strict $slew] || $slew <= $::clock_slew_limit} {
      continue
    }
    set name [get_full_name $pin]
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      puts "clock slew: $name is an SRAM clock pin at $slew ps, left to its own driver"
      continue
    }
    set net [$iterm getNet]
    dict lappend found [$net getName] $name
  }
  dict for {net pins} $found {
    puts "clock slew: $net, [llength $pins] pins over $::clock_slew_limit ps"
  }
  return $found
}

proc clock_slew_split {found} {
  set block [ord::get_db_block]
  set count 0
  if {[dict size $found]} {
    # insert_buffer legalises through the detailed placer, which must have run once in the session.
    detailed_placement
  }
  dict for {name pins} $found {
    set net [$block findNet $name]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "clock slew: $name has no driving cell"
    }
    set master [[[$driver getInst] getMaster] getName]
    set x 0
    set y 0
    foreach pin $pins {
      set box [[sta::sta_to_db_pin [get_pins $pin]] getBBox]
      incr x [$box xCenter]
      incr y [$box yCenter]
    }
    set n [llength $pins]
    set location [list [ord::dbu_to_microns [expr {$x / $n}]] [ord::dbu_to_microns [expr {$y / $n}]]]
    insert_buffer -buffer_cell $master -load_pins [get_pins $pins] -location $location \
      -buffer_name clock_slew_$count -net_name clock_slew_net_$count
    puts "clock slew: $name, $n pins moved to clock_slew_$count ($master) at $location"
    incr count
  }
  return $count
}
