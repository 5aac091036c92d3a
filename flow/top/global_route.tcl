# =============================================================================
# global_route.tcl : top global route and repair on routed parasitics
# =============================================================================
source [file join $::env(COMMON_DIR) open.tcl]
source [file join [file dirname [info script]] stage.tcl]

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------
# M2 holds back 35% of its tracks and the other layers 10%. With a quarter
# on M2, a trial route put 35.7% of M2 to use, and its first detailed
# iteration left 12,078 end-of-line and 3,676 short faults there. With half
# on M2 and a quarter above, the tree database of R12 kept 28,451 gcells of
# overflow before its extra iterations, most of them horizontal at the
# switches in the spine's middle, and 3,359 with the present values.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
set_global_routing_layer_adjustment M2 $::env(ROUTING_M2_ADJUSTMENT)

# Spine layer shares
# The router takes the lowest free layer, so R24 put 441,000 um of wire on
# M4 against 196,000 um on M6. M4 runs east-west only in the spine and the
# channels, since the lanes take M1 to M6, so holding back M4 as a whole
# sends the rest of the spine's wires to M6. On R27's tree, a hold-back of
# 0.10 left M4 at 59.7% and M6 at 35.6% of their tracks at the busiest cut,
# and 0.30 left 48.0% and 51.2%. A region adjustment over the spine alone
# reported 97 million M4 resources and was not used.
set_global_routing_layer_adjustment M4 $::env(SPINE_M4_ADJUSTMENT)
set block [ord::get_db_block]
set spine_low [ord::dbu_to_microns [[[$block findInst u_lane0] getBBox] yMax]]
set spine_high [ord::dbu_to_microns [[[$block findInst u_lane4] getBBox] yMin]]
set die [$block getDieArea]
set spine_box [list [ord::dbu_to_microns [$die xMin]] $spine_low [ord::dbu_to_microns [$die xMax]] $spine_high]

# The route is let finish with overflow, so that its congestion report and
# database are written, and the stage then stops on any overflow left.
proc route_or_stop {name} {
  utl::teeStringBegin
  global_route -congestion_iterations 30 -allow_congestion -verbose \
    -congestion_report_file $::env(REPORT_DIR)/$name.rpt
  set route_log [utl::teeStringEnd]
  if {[regexp {GRT-011[56]|finished with (congestion|overflow)} $route_log]} {
    write_db [file rootname $::env(OUT_DB)]_overflow.odb
    error "global route left overflow, see $name.rpt"
  }
}
route_or_stop 5_1_congestion
if {[catch {
  save_image -width 2000 -area $spine_box \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Tracks/Pref false} \
    -display_option {{Tracks/Non Pref} false} \
    -display_option {{Heat Maps/Routing Congestion} true} \
    $::env(REPORT_DIR)/5_1_congestion.png
} message]} {
  puts "picture: no congestion picture ($message)"
}
estimate_parasitics -global_routing

# Port budgets count from the register that lies nearest the mean when the
# constraints are read, so they are read on the route's parasitics.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_stage_timing
report_lane_clock_balance
write_db [file rootname $::env(OUT_DB)]_unrepaired.odb

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
# Hold is repaired here too, after setup, because the route's wires took
# R34's worst hold at SS from -34.1 ps after the tree to -62.8 ps, from the
# lanes' outputs into the spine's input registers. On R34's database the
# repair took five minutes and 864 delay cells, left setup as it was, and
# brought hold to -19.4 ps at SS and -24.4 ps at FF. An older release of
# the resizer stopped for over twenty minutes on an input port here.
# The repairs work on the route's parasitics without incremental routing,
# and the design is routed again after them. In R16 the incremental router
# stopped the setup repair with GRT-0229, an edge usage of 65535 against a
# limit of 3400.
set_dont_use $::env(DONT_USE_CELLS)
# Wires are cut to the placement stage's length here too: the tree stage
# otherwise left a 400 um spine net into four lanes on one buffer. Slew and
# load keep a margin, since R18's extracted slews exceeded the limit at 230
# pins that these estimates had passed.
repair_design -max_wire_length $::env(MAX_WIRE_UM) -slew_margin $::env(SLEW_MARGIN_PCT) -cap_margin $::env(SLEW_MARGIN_PCT)
# The resizer skips nets held by case analysis, and the placed top's test
# mode net reached the lanes with 2.5 to 4.0 ns of slew, so it is repaired
# with its case analysis lifted.
unset_case_analysis [get_ports test_mode]
repair_design -max_wire_length $::env(MAX_WIRE_UM) -slew_margin $::env(SLEW_MARGIN_PCT) -cap_margin $::env(SLEW_MARGIN_PCT)
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -repair_tns $::env(REPAIR_TNS_PCT) -max_iterations $::env(REPAIR_ITERATIONS)
unset_dont_use [get_lib_cells */HB*xp67_ASAP7*]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent $::env(HOLD_BUFFER_PCT)
set_dont_use $::env(DONT_USE_CELLS)

# Slew and wire length are repaired again last, because the setup and hold
# repairs load nets that the first repair had left within its margin.
repair_design -max_wire_length $::env(MAX_WIRE_UM) -slew_margin $::env(SLEW_MARGIN_PCT) -cap_margin $::env(SLEW_MARGIN_PCT)

# That last repair cuts the wires that the setup repair's new buffers drive,
# so setup is repaired once more after it, and hold after that. On R43's
# placement, with the tree of 91a3e86 on R42's hand-off views, the setup
# repair took the worst slack at SS from -133.2 to -66.6 ps, and the stage
# ended at -140.8 ps: the worst path, from the dealer's read pointer into
# its dealt record, carried four buffers of the last repair with 150.7 ps
# of cell delay among them. The hold repair leaves setup as it is.
repair_timing -setup -repair_tns $::env(REPAIR_TNS_PCT) -max_iterations $::env(REPAIR_ITERATIONS)
unset_dont_use [get_lib_cells */HB*xp67_ASAP7*]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent $::env(HOLD_BUFFER_PCT)
set_dont_use $::env(DONT_USE_CELLS)

# Scan-in hold
# On R45's first global route, the hold repair stopped after 96 buffers
# with u_dealer.deal_data[57]/SI at -53.3 ps at FF: the scan path from
# u_dealer.g_west[0].value[257] shares its last buffer with a load in the
# dealer's control, whose setup misses. Each SI pin still under the hold
# margin at a corner gets delay cells on its own net, enough for the worst
# corner at the cell's least delay (HB4xp67 at its smallest load: 50.3 ps
# at SS, 28.6 ps at FF). Only the scan path passes through them, and shift
# had 449.7 ps of setup slack at SS in R41. The cells are inserted on a
# legal placement, since the resizer places each one through the detailed
# placer (without one it stopped with a floating-point fault).
proc repair_scan_in_hold {margin cell steps} {
  set need {}
  foreach corner $::env(CORNERS) {
    set step [dict get $steps $corner]
    foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max $margin] {
      set pin [get_property $path endpoint]
      set name [get_full_name $pin]
      if {![string match */SI $name]} continue
      set count [expr {int(ceil(($margin - [get_property $path slack]) / $step))}]
      if {![dict exists $need $name] || [dict get $need $name] < $count} {
        dict set need $name $count
      }
    }
  }
  set total 0
  set serial 0
  dict for {name count} $need {
    set pin [get_pins $name]
    set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
    set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell $cell -load_pins $pin -location $location \
        -buffer_name hold_scan_in_[incr serial] -net_name hold_scan_in_net
    }
    incr total $count
    puts "scan_in_hold: $name $count delay cells"
  }
  puts "scan_in_hold: [dict size $need] SI pins, $total delay cells"
}
detailed_placement
repair_scan_in_hold $::env(HOLD_MARGIN_PS) HB4xp67_ASAP7_75t_L {slow 50.3 fast 28.6}
detailed_placement
global_connect
route_or_stop 5_1_congestion_repair

estimate_parasitics -global_routing
check_placement -verbose
report_stage_timing
report_check_types -max_slew -max_capacitance -max_fanout

write_db $::env(OUT_DB)
