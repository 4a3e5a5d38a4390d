# H-TREE PARASITICS
# The H-tree's nets are timed on their extraction from the tree stage (6_1_htree.spef) and every other net
# on an estimate. With two corners loaded, a SPEF read for a corner replaces that corner's parasitics on
# every net, so reading the tree's file after the estimate left all other nets without wire: the clock-tree
# and global-route stages then timed the top's local trees, which the tree stage had matched on their
# estimates, up to 90 ps apart, and repaired on those figures. The estimate is therefore written out for
# each corner, the tree's nets in it are replaced by their extraction, and the merged file is read.

# Each net of the tree's file as lines that name every object, since its name map differs from the
# estimate's, with the file's units.
proc htree_spef_blocks {file} {
  set in [open $file]
  set lines [split [read $in] \n]
  close $in
  set names [dict create]
  set units [dict create]
  set blocks [dict create]
  set section ""
  foreach line $lines {
    if {[regexp {^\*(T|C|R)_UNIT\s+(\S+)\s+(\S+)} $line -> kind value unit]} {
      dict set units $kind [list $value $unit]
    } elseif {$line eq "*NAME_MAP"} {
      set section names
    } elseif {$section eq "names" && [regexp {^\*(\d+)\s+(\S+)$} $line -> index name]} {
      dict set names $index $name
    } elseif {[string match {\*D_NET *} $line]} {
      set section net
      set block {}
    }
    if {$section ne "net"} {
      continue
    }
    set words {}
    foreach word [regexp -all -inline {\S+} $line] {
      if {[regexp {^\*(\d+)(:.*)?$} $word -> index pin]} {
        if {![dict exists $names $index]} {
          error "htree parasitics: $file names *$index without a map entry"
        }
        set word [dict get $names $index]$pin
      }
      lappend words $word
    }
    lappend block [join $words " "]
    if {$line eq "*END"} {
      dict set blocks [lindex $block 0 1] $block
      set section ""
    }
  }
  if {[dict size $blocks] == 0} {
    error "htree parasitics: no net in $file"
  }
  return [list $units $blocks]
}

proc spef_scale {units kind} {
  lassign [dict get $units $kind] value unit
  set factor [dict get {FF 1e-15 PF 1e-12 OHM 1.0 KOHM 1e3 PS 1e-12 NS 1e-9} $unit]
  return [expr {$value * $factor}]
}

proc update_parasitics {source} {
  if {![info exists ::htree_spef_blocks]} {
    set ::htree_spef_blocks [htree_spef_blocks $::env(BUILD_DIR)/6_1_htree.spef]
  }
  lassign $::htree_spef_blocks tree_units tree_blocks
  set estimate $::env(BUILD_DIR)/parasitics_estimate.spef
  estimate_parasitics $source -spef_file $estimate
  foreach corner {slow fast} {
    set file [file rootname $estimate]_$corner.spef
    if {![file exists $file]} {
      error "htree parasitics: estimate_parasitics wrote no $file"
    }
    set in [open $file]
    set text [read $in]
    close $in
    set units [dict create]
    foreach kind {C R} {
      if {![regexp "\\*${kind}_UNIT\\s+(\\S+)\\s+(\\S+)" $text -> value unit]} {
        error "htree parasitics: $file gives no ${kind}_UNIT"
      }
      dict set units $kind [list $value $unit]
    }
    set capacitance [expr {[spef_scale $tree_units C] / [spef_scale $units C]}]
    set resistance [expr {[spef_scale $tree_units R] / [spef_scale $units R]}]

    # The estimate's own block for each tree net goes, and the extraction's takes its place. An estimate
    # from global routes holds none of them, since the router passes the tree's nets by.
    if {[string first "\n*D_NET " $text] < 0} {
      error "htree parasitics: $file holds no net"
    }
    set replaced 0
    dict for {net block} $tree_blocks {
      set start [string first "\n*D_NET $net " $text]
      if {$start >= 0} {
        set end [string first "\n*END" $text $start]
        set text [string replace $text $start [expr {$end + 4}]]
        incr replaced
      }
      set section ""
      set converted {}
      foreach line $block {
        set words [regexp -all -inline {\S+} $line]
        if {[string match {\*D_NET *} $line]} {
          lset words end [expr {[lindex $words end] * $capacitance}]
        } elseif {$line in {*CONN *CAP *RES *END}} {
          set section $line
        } elseif {$section eq "*CAP" && [llength $words] >= 3} {
          lset words end [expr {[lindex $words end] * $capacitance}]
        } elseif {$section eq "*RES" && [llength $words] == 4} {
          lset words end [expr {[lindex $words end] * $resistance}]
        }
        lappend converted [join $words " "]
      }
      append text "\n[join $converted \n]\n"
    }
    puts "htree parasitics: $corner, [dict size $tree_blocks] tree nets from the extraction, $replaced of them in place of their estimate"
    set merged $::env(BUILD_DIR)/parasitics_$corner.spef
    set out [open $merged w]
    puts -nonewline $out $text
    close $out
    read_spef -corner $corner $merged
  }
}
