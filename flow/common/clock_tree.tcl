# =============================================================================
# clock_tree.tcl : clock tree, gate balancing and post-tree repair
# =============================================================================
source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] clock_sinks.tcl]
read_constraints $::env(SDC_FILE)

# The platform's clock wire estimate is 51 ohm/um, and the tree runs on M5
# with 19, so the tree and its repair are judged on M5.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Macro clock pins
# -----------------------------------------------------------------------------
# The tree builder puts macro clock pins on a tree of their own, clocked well
# ahead of the registers. They are taken off the clock before the tree is
# built and hung on the register tree afterwards.
set macro_clocks {}
foreach pin [macro_clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  lappend macro_clocks [list [$iterm getInst] $iterm [[$iterm getNet] getName]]
  $iterm disconnect
}
puts "clock_tree: [llength $macro_clocks] macro clock pins detached"

# -----------------------------------------------------------------------------
# Tree
# -----------------------------------------------------------------------------
proc clock_buffer {name master x y input_net} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set output_net [odb::dbNet_create $block ${name}_net]
  $output_net setSigType CLOCK
  foreach mterm [[$buffer getMaster] getMTerms] {
    switch [$mterm getIoType] {
      INPUT  { [$buffer findITerm [$mterm getName]] connect $input_net }
      OUTPUT { [$buffer findITerm [$mterm getName]] connect $output_net }
    }
  }
  return $output_net
}

clock_tree_synthesis -sink_clustering_enable -balance_levels -repair_clock_nets \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER)

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_sink_spread "tree"

# -----------------------------------------------------------------------------
# Scattered leaves
# -----------------------------------------------------------------------------
# The builder hangs the few free-running registers of a region on one leaf
# buffer however far apart they lie. In R22 nine of them spread over 66 x 58
# um on one leaf, and the clock slew there reached 136.5 ps at TT (limit 60).
# Each cluster of such a leaf gets a buffer of its own at its centre, in
# place of the leaf buffer. A leaf is split once its registers span more
# than one cluster diameter (Manhattan span of their bounding box): a leaf
# of 26 registers over 13 x 32 um (45 um) from a BUFx8 near one end reached
# 82.3 ps at TT after routing. Each split buffer starts as the smallest
# cell of CTS_SPLIT_BUFFERS and is sized for its load by the repair stage
# (size_split_buffers in clock_sinks.tcl).
set diameter [ord::microns_to_dbu $::env(CTS_CLUSTER_DIAMETER)]
set split_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[string match clkload* [[$iterm getInst] getName]]} {
      continue
    } elseif {[regexp {^(BUF|INV|HB)} [$master getName]] || [$master isBlock]} {
      set sinks {}
      break
    } else {
      lappend sinks $iterm
    }
  }
  if {$driver eq "" || [llength $sinks] < 2} continue
  set xs [lmap iterm $sinks {[$iterm getBBox] xCenter}]
  set ys [lmap iterm $sinks {[$iterm getBBox] yCenter}]
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                  + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$span <= $diameter} continue

  set source $net
  set leaf [$driver getInst]
  if {[regexp {^BUF} [[$leaf getMaster] getName]]} {
    foreach iterm [$leaf getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set source [$iterm getNet]
      }
    }
  }

  set left $sinks
  while {[llength $left] > 0} {
    set seed [[lindex $left 0] getBBox]
    set cluster {}
    set rest {}
    foreach iterm $left {
      set box [$iterm getBBox]
      if {abs([$box xCenter] - [$seed xCenter]) + abs([$box yCenter] - [$seed yCenter]) <= $diameter} {
        lappend cluster $iterm
      } else {
        lappend rest $iterm
      }
    }
    set left $rest
    set x [expr {round([tcl::mathop::+ {*}[lmap iterm $cluster {[$iterm getBBox] xCenter}]] / double([llength $cluster]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap iterm $cluster {[$iterm getBBox] yCenter}]] / double([llength $cluster]))}]
    incr split_count
    set cluster_net [clock_buffer clksplit_$split_count [lindex $::env(CTS_SPLIT_BUFFERS) 0] $x $y $source]
    foreach iterm $cluster {
      $iterm disconnect
      $iterm connect $cluster_net
    }
  }
}
puts "clock_tree: $split_count buffers on scattered leaves"

# -----------------------------------------------------------------------------
# Macro clock pins on the register tree
# -----------------------------------------------------------------------------
# A trunk buffer at the middle of the macros' clock pins is tapped from the
# free-running registers' path where the clock still has a lead over the
# latest register, and drives one buffer beside each macro. The branch
# balancing below then takes up the lead.
lassign [clock_pin_figures [flop_clock_pins]] count earliest mean latest
set tap [free_running_tap [expr {$latest - $::env(CTS_MACRO_LEAD_PS)}]]
if {$tap eq ""} {
  error "clock_tree: no free-running register path found for the macro clocks"
}


set macro_pins {}
foreach entry $macro_clocks {
  lassign $entry inst iterm original
  dict lappend macro_pins [$inst getName] $iterm
}
set xs {}
set ys {}
dict for {name iterms} $macro_pins {
  set box [[lindex $iterms 0] getBBox]
  lappend xs [$box xCenter]
  lappend ys [$box yCenter]
}
set trunk_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
set trunk_y [tcl::mathfunc::max {*}$ys]
set trunk_net [clock_buffer clkmacro_trunk $::env(CTS_ROOT_BUFFER) $trunk_x $trunk_y [sta::sta_to_db_net $tap]]

dict for {name iterms} $macro_pins {
  set inst [$block findInst $name]
  set box [[lindex $iterms 0] getBBox]
  set outline [$inst getBBox]
  set side [expr {abs([$box xCenter] - [$outline xMin]) < abs([$box xCenter] - [$outline xMax]) ? -1 : 1}]
  set x [expr {[$box xCenter] + $side * [ord::microns_to_dbu 4.0]}]
  set macro_net [clock_buffer clkmacro_[regsub -all {[^A-Za-z0-9]} $name _] $::env(CTS_MACRO_BUFFER) \
                   $x [$box yCenter] $trunk_net]
  foreach iterm $iterms {
    $iterm connect $macro_net
  }
}
puts "clock_tree: [dict size $macro_pins] macros hung on the register tree at [get_full_name $tap]"
global_connect
estimate_parasitics -placement
report_clock_sink_spread "hung"

# -----------------------------------------------------------------------------
# Branch balancing
# -----------------------------------------------------------------------------
# The builder leaves the branches behind the clock gates up to 80 ps apart,
# because it balances them from coarse estimates. Each branch whose sinks
# are early gets delay buffers where it starts (a gate's clock pin, or the
# input of the leaf buffer of free-running registers or of a macro),
# parents before children, so that every branch ends near the latest one.
# Nothing is moved earlier, so the latest branch sets the insertion delay.
set delay_cell $::env(CTS_DELAY_BUFFER)
set delay_step $::env(CTS_DELAY_STEP_PS)
set inserted   0
for {set pass 1} {$pass <= 4} {incr pass} {
  set tree [clock_branch_tree [get_pins clkmacro_trunk/A]]
  if {$pass == 1} {
    set target [dict get $tree target]
  }
  set planned {}
  set pass_count 0
  foreach branch [dict get $tree order] {
    set parent [dict get $tree parent $branch]
    set ahead [expr {[dict exists $planned $parent] ? [dict get $planned $parent] : 0.0}]
    set early [expr {$target - [dict get $tree latest $branch] - $ahead}]
    set count [expr {int(floor($early / $delay_step))}]
    if {$count < 1} {
      dict set planned $branch $ahead
      continue
    }
    set pin [dict get $tree pins $branch]
    set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
    set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell $delay_cell -load_pins $pin \
        -location $location -buffer_name [clock_delay_name] -net_name clkdelay_net
      [sta::sta_to_db_net [get_nets -of_objects $pin]] setSigType CLOCK
    }
    dict set planned $branch [expr {$ahead + $count * $delay_step}]
    incr pass_count $count
  }
  incr inserted $pass_count
  puts [format "clock_tree: balance pass %d, target %.1f ps, %d delay buffers" $pass $target $pass_count]
  if {$pass_count == 0} break
  estimate_parasitics -placement
  report_clock_sink_spread "pass $pass"
}
puts "clock_tree: $inserted delay buffers at branch starts"


detailed_placement
estimate_parasitics -placement
report_clock_sink_spread "placed"

write_db $::env(OUT_DB)
