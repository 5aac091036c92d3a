# =============================================================================
# bosham_pcu_ports.sdc : top port budgets, drivers, loads and crossings
# =============================================================================
# Sourced by the mode files after their case analysis.

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0  [all_outputs]
set_load 10.0 [get_ports {lk_valid lk_end lk_data[*]}]

# The lanes' timing views carry no slew limit on their pins, so the kit's
# cell limit of 320 ps is set on the whole design, which holds it at the
# lanes' inputs as well. Without it, repair left a spine net into four lanes
# with 1.9 ns of slew at the slow corner.
set_max_transition 320 [current_design]

# -----------------------------------------------------------------------------
# Interfaces
# -----------------------------------------------------------------------------
set west_in        [get_ports {rs_valid rs_kind[*] rs_data[*]}]
set west_out       [get_ports {rs_ready}]
set east_in        [get_ports {lk_credit}]
set east_out       [get_ports {lk_valid lk_end lk_data[*]}]
set apb_in         [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_out        [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set tap_in         [get_ports {tms tdi}]
set tap_out        [get_ports {tdo tdo_en}]
set core_scan_in   [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                                scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_out  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                                scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set apb_scan_in    [get_ports {scan_in[16]}]
set apb_scan_out   [get_ports {scan_out[16]}]
set test_static    [get_ports {scan_en test_mode}]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------
# Delays count from the mean clock arrival at the registers, so the tree's
# insertion delay cancels. In scan shift every port has half its clock.
source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival clk]
set apb_side  [at_mean_arrival apb_clk]
set tap_side  [at_mean_arrival tck]

set west_budget [expr {$pcu_mode eq "shift" ? 0.5 * $core_period : 420.0}]
set east_budget [expr {$pcu_mode eq "shift" ? 0.5 * $core_period : 610.0}]
set core_half   [expr {0.5 * $core_period}]
set apb_half    [expr {0.5 * $apb_period}]
set tap_half    [expr {0.5 * $tap_period}]

# West record stream
set_input_delay  {*}$core_side -max $west_budget $west_in
set_input_delay  {*}$core_side -min 0.0          $west_in
set_output_delay {*}$core_side -max $west_budget $west_out
set_output_delay {*}$core_side -min 0.0          $west_out

# East link
set_input_delay  {*}$core_side -max $east_budget $east_in
set_input_delay  {*}$core_side -min 0.0          $east_in
set_output_delay {*}$core_side -max $east_budget $east_out
set_output_delay {*}$core_side -min 0.0          $east_out

# APB
set_input_delay  {*}$apb_side -max $apb_half $apb_in
set_input_delay  {*}$apb_side -min 0.0       $apb_in
set_output_delay {*}$apb_side -max $apb_half $apb_out
set_output_delay {*}$apb_side -min 0.0       $apb_out

# TAP. TDO and its enable change on the falling edge of tck, so their
# budget counts from that edge.
set_input_delay  {*}$tap_side -max $tap_half $tap_in
set_input_delay  {*}$tap_side -min 0.0       $tap_in
set_output_delay {*}$tap_side -clock_fall -max $tap_half $tap_out
set_output_delay {*}$tap_side -clock_fall -min 0.0       $tap_out

# Scan chains, the APB chain on its own clock
set_input_delay  {*}$core_side -max $core_half $core_scan_in
set_input_delay  {*}$core_side -min 0.0        $core_scan_in
set_output_delay {*}$core_side -max $core_half $core_scan_out
set_output_delay {*}$core_side -min 0.0        $core_scan_out
set_input_delay  {*}$apb_side  -max $apb_half  $apb_scan_in
set_input_delay  {*}$apb_side  -min 0.0        $apb_scan_in
set_output_delay {*}$apb_side  -max $apb_half  $apb_scan_out
set_output_delay {*}$apb_side  -min 0.0        $apb_scan_out

# Scan enable and test mode are static in every mode and count from the
# core clock, which the tester shares.
set_input_delay  {*}$core_side -max $core_half $test_static
set_input_delay  {*}$core_side -min 0.0        $test_static

# -----------------------------------------------------------------------------
# Asynchronous inputs and clock-domain crossings
# -----------------------------------------------------------------------------
# Each bound is one core period, measured from the launching pin without
# clock latency, and hold is not checked because the receiving side samples
# the signal through a synchronizer or only while it is held still.
set crossing_bound 937.5

# rst_n is asserted asynchronously and reaches only reset synchronizers: the
# core's, its copy at the west pins and the TAP's, which clears the MBIST
# start bit on tck.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# apb_rst_n likewise reaches only the APB reset synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports apb_rst_n]
set_false_path -hold -from [get_ports apb_rst_n]

# Commit request, APB to core, into a two-stage synchronizer.
set commit_request [get_cells {u_regs.u_commit_req_sync.stage1*}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks apb_clk] -to $commit_request
set_false_path -hold -from [get_clocks apb_clk] -to $commit_request

# Snapshot request, APB to core, into a two-stage synchronizer.
set snapshot_request [get_cells {u_regs.u_snap_req_sync.stage1*}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks apb_clk] -to $snapshot_request
set_false_path -hold -from [get_clocks apb_clk] -to $snapshot_request

# Staged camera, APB to core. The core copies it only after it has seen the
# synchronized commit request, and staging writes are refused while the
# request is high, so the words are still.
set committed_camera [get_cells {u_regs.committed*}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks apb_clk] -to $committed_camera
set_false_path -hold -from [get_clocks apb_clk] -to $committed_camera

# Commit acknowledge, core to APB, into a two-stage synchronizer.
set commit_acknowledge [get_cells {u_regs.u_commit_ack_sync.stage1*}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to $commit_acknowledge
set_false_path -hold -from [get_clocks clk] -to $commit_acknowledge

# Snapshot acknowledge, core to APB, into a two-stage synchronizer.
set snapshot_acknowledge [get_cells {u_regs.u_snap_ack_sync.stage1*}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to $snapshot_acknowledge
set_false_path -hold -from [get_clocks clk] -to $snapshot_acknowledge

# Snapshot counters, core to APB. The APB side copies them only once it sees
# the synchronized acknowledge, and the core holds them still until the next
# request, also through rst_n.
set snapshot_copy [get_cells {u_regs.snap_*_apb*}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to $snapshot_copy
set_false_path -hold -from [get_clocks clk] -to $snapshot_copy

# BIST start, TAP to core, into a two-stage synchronizer.
set bist_start [get_cells {u_mbist.u_start_sync.stage1*}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks tck] -to $bist_start
set_false_path -hold -from [get_clocks tck] -to $bist_start

# BIST busy and done, core to TAP, into two-stage synchronizers.
set bist_status [get_cells {u_tap.u_busy_sync.stage1* u_tap.u_done_sync.stage1*}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to $bist_status
set_false_path -hold -from [get_clocks clk] -to $bist_status

# BIST fail bits, core to TAP. The data register captures them only while
# the synchronized done is high, and the core changes them only at the end
# of a march, never at rst_n.
set bist_result [get_cells {u_tap.dr_shift*}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to $bist_result
set_false_path -hold -from [get_clocks clk] -to $bist_result
