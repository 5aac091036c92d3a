# =============================================================================
# eco_swap.tcl : threshold-swap ECO on a routed database
# =============================================================================
source [file join [file dirname [info script]] open.tcl]
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set block [ord::get_db_block]

# A swap between threshold flavours keeps the footprint and pins, so every
# wire stays. The resizer releases the wires of each net on a cell that it
# changes, so the swaps are found in one session (ECO_STEP find) and made
# by hand on the untouched database in a second (ECO_STEP apply).
proc footprint {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} name
  return $name
}

# -----------------------------------------------------------------------------
# Clock slew
# -----------------------------------------------------------------------------
# The clock slew limit is judged at TT, so this step runs with that corner
# alone. Each clock driver with a pin over the limit gets the next faster
# flavour, which keeps its footprint and wires, and the find step takes
# these swaps before any other.
if {$::env(ECO_STEP) eq "clock"} {
  read_spef $::env(SPEF)
  set faster {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL}
  set drivers {}
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $::env(ECO_CLOCK_SLEW_PS)} continue
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] $slew
    }
  }
  set swaps {}
  dict for {name slew} $drivers {
    set cell [get_cells $name]
    set master [get_property $cell ref_name]
    set flavour ""
    foreach {from to} $faster {
      if {[string match *$from $master]} {
        set flavour [string range $master 0 end-[string length $from]]$to
        break
      }
    }
    if {$flavour eq "" || [get_lib_cells -quiet */$flavour] eq ""} {
      error "eco_swap: clock slew [format %.1f $slew] ps behind $name ($master), which has no faster flavour"
    }
    lappend swaps [list [[sta::sta_to_db_inst $cell] getName] $master $flavour]
    puts [format "eco_swap: clock driver %s %s to %s for %.1f ps of clock slew" $name $master $flavour $slew]
  }
  set file [open $::env(CLOCK_SWAP_FILE) w]
  puts $file [join $swaps \n]
  close $file
  puts "eco_swap: [llength $swaps] clock drivers to swap"
  exit
}

# -----------------------------------------------------------------------------
# Find the swaps
# -----------------------------------------------------------------------------
if {$::env(ECO_STEP) eq "find"} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(SPEF)
  }
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }

  set file [open $::env(CLOCK_SWAP_FILE)]
  foreach line [split [read $file] \n] {
    if {[string trim $line] eq ""} continue
    lassign $line name old new
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $old} {
      error "eco_swap: cannot take clock swap '$line'"
    }
    # The tree's buffers are kept from the resizer, and the database refuses
    # a new master for a kept cell, so the mark is lifted for the swap.
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster $new]
    $inst setDoNotTouch $kept
  }
  close $file
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1

  # The resizer needs the global router's incremental state, or its update
  # of a swapped cell's nets crashes.
  set_dont_use $::env(DONT_USE_CELLS)
  global_route -start_incremental
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) -sequence vt_swap

  # A setup swap that speeds the flop launching a hold path, such as a scan
  # path to the next flop's SI with no cell between, leaves nothing on that
  # path to slow down again. Such a swap is undone, the flop is kept from
  # the resizer, and setup is repaired again by other swaps.
  for {set round 1} {$round <= 5} {incr round} {
    set undone 0
    foreach path [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 \
                    -slack_max $::env(ECO_HOLD_MARGIN_PS)] {
      set launch [get_cells -quiet -of_objects [get_property [lindex [get_property $path points] 0] pin]]
      if {$launch eq ""} continue
      set name [[sta::sta_to_db_inst $launch] getName]
      if {![dict exists $before $name]} continue
      set old [dict get $before $name]
      if {[get_property $launch ref_name] eq $old} continue
      replace_cell $launch [lindex [get_lib_cells */$old] 0]
      set_dont_touch $launch
      incr undone
      puts "eco_swap: setup swap of $name undone for hold at [get_full_name [get_property $path endpoint]]"
    }
    if {$undone == 0} break
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) -sequence vt_swap
  }

  # Hold by slower thresholds. Each round takes the endpoints under the
  # margin and gives one cell on each path the next slower flavour, kept
  # only if the path gains and setup stays at its margin, or where setup
  # already misses it elsewhere, no worse than it was: in R46 a gating
  # check at -4.4 ps kept every hold swap out. Flat timing reads hold
  # inside a block 4 to 6 ps worse than the block alone.
  set slower {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R}
  set setup_floor [expr {min($::env(ECO_SETUP_MARGIN_PS), [sta::worst_slack -max])}]
  for {set round 1} {$round <= 10} {incr round} {
    set paths [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 \
                 -slack_max $::env(ECO_HOLD_MARGIN_PS)]
    # A swap leaves the paths found before it stale, so each path is read
    # into its endpoint and cells first.
    set cases {}
    foreach path $paths {
      set cells {}
      foreach point [lrange [get_property $path points] 1 end] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output"} {
          lappend cells [get_cells -of_objects $pin]
        }
      }
      lappend cases [list [get_property $path endpoint] $cells]
    }
    set gained 0
    foreach case $cases {
      lassign $case endpoint cells
      set slack [get_property [lindex [find_timing_paths -path_delay min -to $endpoint] 0] slack]
      if {$slack >= $::env(ECO_HOLD_MARGIN_PS)} continue
      foreach cell $cells {
        set master [get_property $cell ref_name]
        set flavour ""
        foreach {from to} $slower {
          if {[string match *$from $master]} {
            set flavour [string range $master 0 end-[string length $from]]$to
            break
          }
        }
        if {$flavour eq "" || [get_lib_cells -quiet */$flavour] eq ""} continue
        replace_cell $cell [lindex [get_lib_cells */$flavour] 0]
        set after [get_property [lindex [find_timing_paths -path_delay min -to $endpoint] 0] slack]
        if {$after > $slack && [sta::worst_slack -max] >= $setup_floor} {
          incr gained
          break
        }
        replace_cell $cell [lindex [get_lib_cells */$master] 0]
      }
    }
    puts "eco_swap: hold round $round, [llength $paths] endpoints under the margin, $gained swaps"
    if {$gained == 0} break
  }

  set hold_before [sta::worst_slack -min]
  # Data slew. The global route repairs slew on estimated wires, and a long
  # routed wire can leave a net's loads over the limit: in R46 nine loads of
  # one BUFx5 with 41 loads reached 328.9 ps at SS. The driver of an input
  # pin over ECO_MAX_SLEW_PS gets its next faster flavour, kept only if hold
  # stays at its margin.
  set faster {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL}
  set drivers {}
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} continue
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $::env(ECO_MAX_SLEW_PS)} continue
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
      set cell [get_cells -of_objects $driver]
      set name [get_full_name $cell]
      if {![dict exists $drivers $name] || [dict get $drivers $name] < $slew} {
        dict set drivers $name $slew
      }
    }
  }
  dict for {name slew} $drivers {
    set cell [get_cells $name]
    set master [get_property $cell ref_name]
    set flavour ""
    foreach {from to} $faster {
      if {[string match *$from $master]} {
        set flavour [string range $master 0 end-[string length $from]]$to
        break
      }
    }
    if {$flavour eq "" || [get_lib_cells -quiet */$flavour] eq ""} {
      puts [format "eco_swap: %.1f ps of slew behind %s (%s), which has no faster flavour" $slew $name $master]
      continue
    }
    replace_cell $cell [lindex [get_lib_cells */$flavour] 0]
    if {[sta::worst_slack -min] < $::env(ECO_HOLD_MARGIN_PS) && [sta::worst_slack -min] < $hold_before} {
      replace_cell $cell [lindex [get_lib_cells */$master] 0]
      puts [format "eco_swap: slew driver %s kept as %s for hold" $name $master]
      continue
    }
    puts [format "eco_swap: slew driver %s %s to %s for %.1f ps of slew" $name $master $flavour $slew]
  }
  set worst_slew 0.0
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} continue
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst_slew} {
      set worst_slew $slew
    }
  }
  puts [format "eco_swap: worst input slew %.1f ps" $worst_slew]

  set swaps {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $before $name]} {
      error "eco_swap: new instance $name"
    }
    set old [dict get $before $name]
    if {$old eq $master} continue
    if {[footprint $old] ne [footprint $master]} {
      error "eco_swap: $name changed from $old to $master, not a threshold swap"
    }
    lappend swaps [list $name $old $master]
  }
  set file [open $::env(SWAP_FILE) w]
  puts $file [join $swaps \n]
  close $file
  puts "eco_swap: [llength $swaps] threshold swaps found"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  exit
}

# -----------------------------------------------------------------------------
# Apply the swaps
# -----------------------------------------------------------------------------
if {$::env(ECO_STEP) ne "apply"} {
  error "eco_swap: ECO_STEP must be clock, find or apply, not $::env(ECO_STEP)"
}
set count 0
set file [open $::env(SWAP_FILE)]
foreach line [split [read $file] \n] {
  if {[string trim $line] eq ""} continue
  if {[llength $line] != 3} {
    error "eco_swap: cannot read '$line'"
  }
  lassign $line name old new
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_swap: no instance $name"
  }
  if {[[$inst getMaster] getName] ne $old} {
    error "eco_swap: $name is [[$inst getMaster] getName], not $old"
  }
  set master [[ord::get_db] findMaster $new]
  if {$master eq "NULL" || [footprint $old] ne [footprint $new]} {
    error "eco_swap: $new cannot replace $old"
  }
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {![$inst swapMaster $master]} {
    error "eco_swap: swap of $name to $new failed"
  }
  $inst setDoNotTouch $kept
  incr count
}
close $file
puts "eco_swap: $count threshold swaps made"

if {![design_is_routed]} {
  error "eco_swap: unrouted nets after the swaps"
}
# global_connect passes over kept cells, so the tree's delay cells, kept
# since 46f5806, lost their supply pins' nets in R47; the marks are lifted
# while it runs.
set kept_cells {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend kept_cells $inst
    $inst setDoNotTouch 0
  }
}
global_connect
foreach inst $kept_cells {
  $inst setDoNotTouch 1
}
check_placement -verbose

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {!$signal} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(OUT_VERILOG)

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUT_SPEF)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(OUT_SPEF)
}
foreach corner $::env(CORNERS) {
  puts "corner $corner"
  report_checks -path_delay max -scenes $corner -format slack_only -digits 1
  report_checks -path_delay min -scenes $corner -format slack_only -digits 1
}
report_tns -digits 1
report_design_area
