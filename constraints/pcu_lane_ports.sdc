# =============================================================================
# pcu_lane_ports.sdc : lane port budgets, drivers and loads
# =============================================================================
# Sourced by the mode files after their case analysis.

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# -----------------------------------------------------------------------------
# Spine edge interfaces
# -----------------------------------------------------------------------------
set reset_in       [get_ports {rst_n}]
set test_in        [get_ports {scan_en test_mode scan_in[*]}]
set test_out       [get_ports {scan_out[*]}]
set records_in     [get_ports {rx_valid rx_kind[*] rx_data[*] rx_addr[*]}]
set records_out    [get_ports {rx_credit}]
set config_in      [get_ports {cf_valid cf_addr[*] cf_data[*]}]
set request_out    [get_ports {lq_valid lq_sh lq_index[*]}]
set serve_in       [get_ports {ls_valid ls_sh ls_src[*] ls_index[*]}]
set response_out   [get_ports {rp_valid rp_dst[*] rp_beat[*] rp_data[*]}]
set response_in    [get_ports {rr_valid rr_beat[*] rr_data[*]}]
set survivor_out   [get_ports {sv_valid sv_last sv_data[*]}]
set survivor_in    [get_ports {sv_credit}]
set bist_in        [get_ports {bist_run}]
set status_out     [get_ports {bist_done bist_fail[*] st_busy st_lat_max[*]}]

set lane_inputs  [concat $reset_in $test_in $records_in $config_in $serve_in $response_in $survivor_in $bist_in]
set lane_outputs [concat $test_out $records_out $request_out $response_out $survivor_out $status_out]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------
# Every lane port has a register on each side. The spine side of a path can
# cross three columns of the die and an arbiter, while the lane side is a
# register at the spine edge, so the spine takes 60% of the period and the
# lane keeps 40%. Delays count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set outside     [at_mean_arrival clk]
set spine_share [expr {0.60 * $lane_period}]

set_input_delay  {*}$outside -max $spine_share $lane_inputs
set_input_delay  {*}$outside -min 0.0          $lane_inputs
set_output_delay {*}$outside -max $spine_share $lane_outputs
set_output_delay {*}$outside -min 0.0          $lane_outputs
