# =============================================================================
# cts.tcl : top clock tree, timing repair and legal placement
# =============================================================================
source [file join $::env(COMMON_DIR) open.tcl]
source [file join [file dirname [info script]] stage.tcl]
read_constraints $::env(SDC_FILE)
set tag   [string map {VT ""} [lindex $::env(VT_LIST) 0]]
set block [ord::get_db_block]

# Clock wires are estimated on M5, where the tree is routed, rather than at
# the platform's average, which is more than twice as resistive.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
repair_clock_inverters

# -----------------------------------------------------------------------------
# Register tree
# -----------------------------------------------------------------------------
# Given the lanes as sinks, the builder met their Liberty insertion delay
# with chains of forty delay buffers placed after the top's clock gates, so
# the gates were clocked up to 400 ps before the registers that drive their
# enables. The lanes are taken off the clock while the top's own tree is
# built, and the two are balanced at the root below.
set clock_net [[$block findBTerm clk] getNet]
set lane_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pcu_lane"} {
    set iterm [$inst findITerm clk]
    lappend lane_pins $iterm
    $iterm disconnect
  }
}
puts "cts: [llength $lane_pins] lane clock pins detached"

clock_tree_synthesis \
  -buf_list [list BUFx4_ASAP7_75t_$tag BUFx8_ASAP7_75t_$tag BUFx12_ASAP7_75t_$tag] \
  -root_buf BUFx16f_ASAP7_75t_$tag \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set register_mean [mean_clock_arrival clk slow]
puts [format "cts: top registers' mean clock arrival %.1f ps at SS" $register_mean]

# The tree's own roots, ahead of which the top's side takes its delay
set top_roots {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend top_roots [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
}

# -----------------------------------------------------------------------------
# Lane branch
# -----------------------------------------------------------------------------
# The lanes get a tree of their own: a buffer at the middle of their clock
# pins, one at the middle of each half, one beside each pin just inside the
# spine, with equal lengths on both sides, and repeaters on long wires.
# Fed from one side, the pins' arrivals had spread over 237 ps.
proc clock_buffer {name master x y input_net} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  set output_net [odb::dbNet_create $block ${name}_net]
  $output_net setSigType CLOCK
  foreach mterm [[$buffer getMaster] getMTerms] {
    switch [$mterm getIoType] {
      INPUT  { [$buffer findITerm [$mterm getName]] connect $input_net }
      OUTPUT { [$buffer findITerm [$mterm getName]] connect $output_net }
    }
  }
  return [list $buffer $output_net]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set branch_buffer BUFx16f_ASAP7_75t_$tag
set lane_buffer   BUFx12f_ASAP7_75t_$tag
set spine_gap     [ord::microns_to_dbu 2.0]
set buffer_height [[[ord::get_db] findMaster $lane_buffer] getHeight]
set pins {}
foreach iterm $lane_pins {
  set lane [$iterm getInst]
  set pin_box [$iterm getBBox]
  set lane_box [$lane getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  if {[$pin_box yMin] + [$pin_box yMax] > [$lane_box yMin] + [$lane_box yMax]} {
    set y [expr {[$lane_box yMax] + $spine_gap}]
  } else {
    set y [expr {[$lane_box yMin] - $spine_gap - $buffer_height}]
  }
  lappend pins [list $x $y $iterm]
}
set pins [lsort -real -index 0 $pins]
set xs [lsort -real -unique [lmap pin $pins {lindex $pin 0}]]
set middle_y [mean [lmap pin $pins {lindex $pin 1}]]
set middle_x [mean $xs]
set half [expr {[llength $xs] / 2}]

lassign [clock_buffer clklane_root $branch_buffer $middle_x $middle_y $clock_net] lane_root trunk_net
foreach side {west east} columns [list [lrange $xs 0 [expr {$half - 1}]] [lrange $xs $half end]] {
  lassign [clock_buffer clklane_$side $branch_buffer [mean $columns] $middle_y $trunk_net] buffer side_net
  foreach pin $pins {
    lassign $pin x y iterm
    if {$x in $columns} {
      lassign [clock_buffer clklane_[[$iterm getInst] getName] $lane_buffer $x $y $side_net] buffer lane_net
      $iterm connect $lane_net
    }
  }
}
detailed_placement
estimate_parasitics -placement
repair_clock_nets -max_wire_length $::env(CTS_LANE_WIRE_UM)
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Balance at the root
# -----------------------------------------------------------------------------
# Each lane's registers are clocked at its pin's arrival plus its own tree,
# which its slow view gives as the clock tree path. Delay buffers go ahead of
# whichever side is early, in front of all of its loads, so that the top's
# clock gates move with the registers that drive their enables.
proc lane_pin_arrival {lane corner} {
  utl::teeStringBegin
  report_checks -from [get_pins $lane/clk] -scenes $corner -path_delay max -format full_clock -digits 1
  set text [utl::teeStringEnd]
  if {![regexp "\[-0-9.\]+\\s+(\[-0-9.\]+)\\s+\\^\\s+$lane/clk\\s" $text -> arrival]} {
    error "cts: no timed path out of $lane"
  }
  return $arrival
}

proc mean_lane_arrival {} {
  set total 0.0
  set count 0
  foreach cell [get_cells -filter "ref_name == pcu_lane" *] {
    set total [expr {$total + [lane_pin_arrival [get_full_name $cell] slow]}]
    incr count
  }
  return [expr {$total / $count}]
}

set inside [lane_tree_latency [lindex $::env(EXTRA_LIBS_slow) 0] max]
if {$inside eq ""} {
  error "cts: the lane's slow view gives no max clock tree path"
}
set delay_cell BUFx4_ASAP7_75t_$tag
set step       $::env(CTS_DELAY_STEP_PS)

# Early lanes first get delay ahead of their own buffer, up to the latest.
set arrivals {}
foreach cell [get_cells -filter "ref_name == pcu_lane" *] {
  dict set arrivals [get_full_name $cell] [lane_pin_arrival [get_full_name $cell] slow]
}
set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
dict for {lane arrival} $arrivals {
  set count [expr {int(round(($latest - $arrival) / $step))}]
  puts [format "cts: %s pin %.1f ps, %d delay buffers" $lane $arrival $count]
  set pin [get_pins clklane_$lane/A]
  set box [[sta::sta_to_db_pin $pin] getBBox]
  set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -buffer_cell $delay_cell -load_pins $pin -location $location \
      -buffer_name clklane_delay_${lane}_$i -net_name clklane_delay_net
    [sta::sta_to_db_net [get_nets -of_objects $pin]] setSigType CLOCK
  }
}
detailed_placement
estimate_parasitics -placement

for {set pass 1} {$pass <= 3} {incr pass} {
  set lane_mean [expr {[mean_lane_arrival] + $inside}]
  set register_mean [mean_clock_arrival clk slow]
  set offset [expr {$lane_mean - $register_mean}]
  set count [expr {int(round(abs($offset) / $step))}]
  puts [format "cts: balance pass %d, lanes' registers %.1f ps, top's %.1f ps, %d delay buffers" \
          $pass $lane_mean $register_mean $count]
  if {$count == 0} break
  if {$offset > 0} {
    set loads $top_roots
  } else {
    set loads [get_pins clklane_root/A]
  }
  set first [[sta::sta_to_db_pin [lindex $loads 0]] getBBox]
  set location [list [ord::dbu_to_microns [$first xMin]] [ord::dbu_to_microns [$first yMin]]]
  for {set i 0} {$i < $count} {incr i} {
    set prefix [expr {$offset > 0 ? "clktop_delay" : "clklane_root_delay"}]
    insert_buffer -buffer_cell $delay_cell -load_pins $loads -location $location \
      -buffer_name ${prefix}_${pass}_$i -net_name ${prefix}_net
    [sta::sta_to_db_net [get_nets -of_objects [lindex $loads 0]]] setSigType CLOCK
  }
  detailed_placement
  estimate_parasitics -placement
}

# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
estimate_parasitics -placement
report_lane_clock_balance
write_db [file rootname $::env(OUT_DB)]_tree.odb

# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------
detailed_placement
estimate_parasitics -placement
set_dont_use $::env(DONT_USE_CELLS)
# Wires are cut to the placement stage's length here too: the tree stage
# otherwise left a 400 um spine net into four lanes on one buffer.
repair_design -max_wire_length $::env(MAX_WIRE_UM)
repair_timing -setup -repair_tns $::env(REPAIR_TNS_PCT) -max_iterations $::env(REPAIR_ITERATIONS)
# Scan shift paths from QN to SI take most of the hold buffers, so the
# buffer count is allowed to exceed the resizer's default. The kit's delay
# cells are freed for this repair alone, because 16,079 plain buffers
# crowded the spine until global route could not converge.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7*]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent $::env(HOLD_BUFFER_PCT)
set_dont_use $::env(DONT_USE_CELLS)
global_connect

# -----------------------------------------------------------------------------
# Legalization
# -----------------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage_timing
report_lane_clock_balance

write_db $::env(OUT_DB)
