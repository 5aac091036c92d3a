# =============================================================================
# clock_sinks.tcl : clock sink queries for tree building and reports
# =============================================================================

# -----------------------------------------------------------------------------
# Clock network
# -----------------------------------------------------------------------------
# The buffers and inverters that drive clock nets (the tree's buffers and its
# delay cells) are kept from the resizer once the tree is balanced, since a
# threshold swap there moves a whole branch. In R46 the setup repair after
# the tree made the root buffer, a first-level branch buffer, a leaf, four
# delay buffers and a clock gate SLVT, and the flops' clock spread grew from
# 49.3 to 76.8 ps at SS. The clock gates stay free, because the resizer
# cannot buffer a net into a kept cell's pin, such as a gate's scan enable.
# The mark is kept in the database, so the repairs of the later stages leave
# these cells alone too.
proc keep_clock_network {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && ![$inst isDoNotTouch]
          && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
        incr count
      }
    }
  }
  if {$count == 0} {
    error "keep_clock_network: no clock driver found"
  }
  puts "keep_clock_network: $count clock buffers and inverters kept from the resizer"
}

# -----------------------------------------------------------------------------
# Sinks by kind
# -----------------------------------------------------------------------------
proc macro_clock_pins {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
      set lib_pin [lindex [get_lib_pins -quiet [$master getName]/[[$iterm getMTerm] getName]] 0]
      if {$lib_pin ne "" && [get_property $lib_pin is_clock]} {
        lappend found [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $found
}

proc flop_clock_pins {} {
  set found {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {![string match fake* [get_property $cell ref_name]]} {
      lappend found $pin
    }
  }
  return $found
}

# Registers that a data port reaches in one step, or that reach a data port.
# Scan enable and test mode are static controls and are left out.
proc port_register_clock_pins {} {
  set cells {}
  foreach port [all_inputs] {
    if {[get_name $port] in {clk scan_en test_mode}} continue
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
      lappend cells [get_name [get_cells -of_objects $pin]]
    }
  }
  foreach port [all_outputs] {
    foreach pin [get_fanin -to $port -startpoints_only -flat] {
      if {[get_cells -quiet -of_objects $pin] ne ""} {
        lappend cells [get_name [get_cells -of_objects $pin]]
      }
    }
  }
  set found {}
  foreach cell [lsort -unique $cells] {
    set pin [get_pins -quiet $cell/CLK]
    if {$pin ne ""} {
      lappend found $pin
    }
  }
  return $found
}

# -----------------------------------------------------------------------------
# Gate structure
# -----------------------------------------------------------------------------
# The nearest clock gate above a pin, through buffers and inverters, or ROOT.
proc clock_gate_above {pin} {
  set net [get_nets -of_objects $pin]
  while {1} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
      return ROOT
    }
    set cell [get_cells -of_objects $driver]
    if {[string match ICG* [get_property $cell ref_name]]} {
      return [get_name $cell]
    }
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
  }
}

# The branch that a clock sink belongs to: the nearest clock gate above it,
# or for a register or macro that no gate controls, the buffer that drives
# it. Each branch is named by the pin where its delay goes in.
proc clock_branch_pin {pin} {
  set gate [clock_gate_above $pin]
  if {$gate ne "ROOT"} {
    return [get_pins $gate/CLK]
  }
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {$driver eq ""} {
    return ""
  }
  return [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
}

# The nearest branch start above a pin, through buffers, gates and
# inverters, or ROOT.
proc clock_branch_parent {pin starts} {
  set net [get_nets -of_objects $pin]
  while {1} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
      return ROOT
    }
    set cell [get_cells -of_objects $driver]
    if {[string match ICG* [get_property $cell ref_name]]} {
      set input [get_pins [get_name $cell]/CLK]
    } else {
      set input [get_pins -of_objects $cell -filter "direction == input"]
    }
    if {[dict exists $starts [get_full_name $input]]} {
      return [get_full_name $input]
    }
    set net [get_nets -of_objects $input]
  }
}

# Branches in parent-first order, each with its parent and the latest mean
# latency of the sink groups at or below it, and the latest group mean over
# the whole tree as the target.
proc clock_branch_tree {{extra_starts {}}} {
  set groups {}
  set pins {}
  foreach pin [concat [flop_clock_pins] [macro_clock_pins]] {
    set branch [clock_branch_pin $pin]
    if {$branch eq ""} continue
    set name [get_full_name $branch]
    dict set pins $name $branch
    dict lappend groups $name [get_property $pin arrival_max_rise]
  }
  foreach gate [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] {
    set branch [get_pins [get_name $gate]/CLK]
    dict set pins [get_full_name $branch] $branch
  }
  foreach branch $extra_starts {
    dict set pins [get_full_name $branch] $branch
  }
  set mean {}
  dict for {name values} $groups {
    dict set mean $name [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  set parent {}
  dict for {name branch} $pins {
    dict set parent $name [clock_branch_parent $branch $pins]
  }
  set depth {}
  dict for {name up} $parent {
    set level 1
    while {$up ne "ROOT"} {
      incr level
      set up [dict get $parent $up]
    }
    dict set depth $name $level
  }
  set latest {}
  dict for {name value} $mean {
    set node $name
    while {$node ne "ROOT"} {
      if {![dict exists $latest $node] || [dict get $latest $node] < $value} {
        dict set latest $node $value
      }
      set node [dict get $parent $node]
    }
  }
  set order {}
  foreach name [dict keys $latest] {
    lappend order [list [dict get $depth $name] $name]
  }
  set order [lmap item [lsort -integer -index 0 $order] {lindex $item 1}]
  set target [tcl::mathfunc::max {*}[dict values $mean]]
  return [dict create target $target order $order parent $parent latest $latest pins $pins]
}

proc clock_delay_name {} {
  global clock_delay_count
  if {![info exists clock_delay_count]} {
    set clock_delay_count 0
  }
  incr clock_delay_count
  return clkdelay_$clock_delay_count
}

# The net on the free-running registers' path from the root at which the
# clock arrives no later than the given time, nearest the registers.
proc free_running_tap {latest} {
  foreach pin [flop_clock_pins] {
    if {[clock_gate_above $pin] ne "ROOT"} continue
    set net [get_nets -of_objects $pin]
    while {1} {
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {$driver eq "" || [get_property $driver arrival_max_rise] <= $latest} {
        return $net
      }
      set net [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]]
    }
  }
  return ""
}

# -----------------------------------------------------------------------------
# Spread
# -----------------------------------------------------------------------------
proc clock_pin_figures {pins} {
  set values [lsort -real [lmap pin $pins {get_property $pin arrival_max_rise}]]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [llength $values] [lindex $values 0] $mean [lindex $values end]]
}

proc report_clock_sink_spread {label} {
  foreach {kind pins} [list flops [flop_clock_pins] macros [macro_clock_pins]] {
    if {![llength $pins]} {
      puts "clock_tree: $label $kind none"
      continue
    }
    lassign [clock_pin_figures $pins] count low mean high
    puts [format "clock_tree: %-8s %-6s %5d  min %6.1f  mean %6.1f  max %6.1f  spread %5.1f ps" \
            $label $kind $count $low $mean $high [expr {$high - $low}]]
  }
}

# -----------------------------------------------------------------------------
# Split buffer sizing
# -----------------------------------------------------------------------------
# Each split buffer that the tree gave a cluster of a scattered leaf
# (clksplit_*) is sized for its load. It takes the next larger cell of
# CTS_SPLIT_BUFFERS while the worst slew at its clock pins, at the slow
# corner on placement estimates, is above CTS_SPLIT_SLEW_PS. A cluster of 29
# registers on a BUFx4 gave 66.4 ps of clock slew at TT after routing,
# against a limit of 60; the slow corner's slews are about 1.5 times the
# typical ones. A buffer that the largest cell cannot bring under the target
# stops the stage.
#
# The slews are read in a session of their own (split_slews.tcl) on the
# database as it stands, once before any change and again after each pass.
# In the session that changes the cells, the timer kept the old slews of
# some split nets after their buffers had changed: after five buffers went
# from BUFx4 to BUFx8, three of them still read 62.8, 78.1 and 60.4 ps, to
# the tenth of a picosecond, and so did their driver pins, while a session
# that read the written database gave 46.2 ps for the second.
proc split_buffer_slews {} {
  set slews {}
  estimate_parasitics -placement
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clksplit_* [$inst getName]]} continue
    set worst 0.0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach pin [get_pins -of_objects [get_nets [[$iterm getNet] getName]]] {
        if {[get_property $pin direction] ne "input"} continue
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $worst} {
          set worst $slew
        }
      }
    }
    dict set slews [$inst getName] $worst
  }
  return $slews
}

set ::split_slews_script [file join [file dirname [file normalize [info script]]] split_slews.tcl]

proc read_split_slews {db} {
  write_db $db
  set output [exec env IN_DB=$db openroad -no_init -exit $::split_slews_script 2>@1]
  set slews {}
  foreach line [split $output "\n"] {
    if {[regexp {^split_slew (\S+) ([0-9.]+)$} $line -> name slew]} {
      dict set slews $name $slew
    }
  }
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clksplit_* [$inst getName]]} {
      incr count
    }
  }
  if {[dict size $slews] != $count} {
    error "clock_tree: read [dict size $slews] split buffer slews of $count: [string range $output end-2000 end]"
  }
  return $slews
}

proc size_split_buffers {} {
  set cells $::env(CTS_SPLIT_BUFFERS)
  set target $::env(CTS_SPLIT_SLEW_PS)
  set block [ord::get_db_block]
  set db $::env(OUT_DB).split.odb
  for {set pass 0} {$pass < [llength $cells]} {incr pass} {
    set resized 0
    dict for {name slew} [read_split_slews $db] {
      if {$slew <= $target} continue
      set master [[[$block findInst $name] getMaster] getName]
      set next [expr {[lsearch -exact $cells $master] + 1}]
      if {$next == 0 || $next >= [llength $cells]} continue
      set larger [lindex $cells $next]
      replace_cell [get_cells $name] [lindex [get_lib_cells */$larger] 0]
      puts [format "clock_tree: %s %s to %s for %.1f ps of clock slew" $name $master $larger $slew]
      incr resized
    }
    if {$resized == 0} break
  }
  set sizes {}
  foreach cell $cells {
    dict set sizes $cell 0
  }
  set worst 0.0
  set over {}
  dict for {name slew} [read_split_slews $db] {
    set master [[[$block findInst $name] getMaster] getName]
    dict incr sizes $master
    if {$slew > $worst} {
      set worst $slew
    }
    if {$slew > $target} {
      lappend over [format "%s (%s, %.1f ps)" $name $master $slew]
    }
  }
  file delete $db
  puts [format "clock_tree: split buffers %s, worst clock slew %.1f ps at the slow corner" \
          [join [lmap {cell count} $sizes {format "%s %d" $cell $count}] ", "] $worst]
  if {[llength $over] > 0} {
    error "clock_tree: split buffers over $target ps of clock slew with the largest cell: [join $over {, }]"
  }
}
