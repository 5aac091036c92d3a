# =============================================================================
# settings.mk : lane partition flow settings
# =============================================================================

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
LANE_VT_LIST          = LVT RVT SLVT
LANE_PERIOD_PS        = 937.5

# ABC's target leaves the period less uncertainty (28), SDFH clock to output
# (about 100), setup (about 32) and a wire allowance (about 75).
LANE_ABC_DELAY_PS     = 700
LANE_MACROS           = fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_64x64

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
# The outline holds standard cells and macros at the utilization below. Cell
# area is the scan netlist's, grown by the tree and repair allowance. The
# width exceeds the height by (2 x spine - 3 x channel) / 4, which keeps the
# die at twice its height with four lanes in a row.
LANE_UTILIZATION      = 0.53
LANE_CELL_GROWTH      = 1.10

# Core size from the routed lane of the first full pass (17,845 um2 of cells
# and macros at 53%, about 33,670 um2), shaped for the 105.4 um spine and
# 10.6 um channels of the revised outline, and fixed since the top's
# floorplan rests on it
LANE_CORE_SIZE        = 207.252 162.540
LANE_SPINE_HEIGHT     = 105.4
LANE_COLUMN_CHANNEL   = 10.6

LANE_CORE_MARGIN      = 0.54
LANE_PIN_CHANNEL      = 12.0
LANE_MACRO_HALO       = 2.0
LANE_STACK_GAP        = 1.08
LANE_ROW_MIN_WIDTH    = 14.0
LANE_FIFO_EDGE_GAP    = 10.0
LANE_TAP_DISTANCE     = 25

LANE_PIN_EDGE         = north
LANE_PIN_LAYER        = M5
LANE_PIN_ORDER        = clk rst_n scan_en test_mode scan_in scan_out \
                        rx_valid rx_kind rx_data rx_addr rx_credit \
                        cf_valid cf_addr cf_data \
                        lq_valid lq_sh lq_index \
                        ls_valid ls_sh ls_src ls_index \
                        rp_valid rp_dst rp_beat rp_data \
                        rr_valid rr_beat rr_data \
                        sv_valid sv_last sv_data sv_credit \
                        bist_run bist_done bist_fail st_busy st_lat_max

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------
LANE_SUPPLY_PIN_LAYER = M6

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
LANE_PLACE_DENSITY    = 0.55

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
LANE_SCAN_CHAINS      = clk:2

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
# The tree is judged with M5 wires. Branch delays are added in steps of
# about one delay buffer, and the macro trunk is tapped with a lead over the
# latest register that its trunk, buffer and first delays take up.
LANE_CLOCK_WIRE_LAYER     = M5
LANE_CTS_BUFFERS          = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
LANE_CTS_ROOT_BUFFER      = BUFx12f_ASAP7_75t_L
LANE_CTS_MACRO_BUFFER     = BUFx8_ASAP7_75t_L
LANE_CTS_MACRO_LEAD_PS    = 260
LANE_CTS_DELAY_BUFFER     = BUFx2_ASAP7_75t_L
LANE_CTS_DELAY_STEP_PS    = 20

# Leaves of the ungated register tree spread over 74 x 70 um reached
# 103 ps of clock slew at TT against 60, so clusters are kept smaller.
LANE_CTS_CLUSTER_DIAMETER = 40

# A scattered leaf's clusters each get a split buffer sized for its load:
# the smallest of these cells that keeps the clock slew at its pins under
# the target at the slow corner on placement estimates. The target leaves
# the routed wire a third of TT's 60 ps limit, at the slow corner's 1.5
# times the typical slew.
LANE_CTS_SPLIT_BUFFERS    = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
LANE_CTS_SPLIT_SLEW_PS    = 60

# Repair after the tree and at global route keeps these margins at both
# corners, and uses none of the cells that the kit bars. R26 lost 17 ps of
# setup (+9.8 to -7.0 ps) between global route and the extracted lane, and
# flat timing reads hold inside a block 4 to 6 ps worse than the block
# alone, so hold keeps 12 ps here.
LANE_SETUP_MARGIN_PS      = 20
LANE_HOLD_MARGIN_PS       = 12
LANE_DONT_USE             = *x1p*_ASAP7* *xp*_ASAP7*

# ECO on the routed database: threshold swaps to a small setup margin and
# the 5 ps of hold margin that flat timing needs inside a block. A rerouted
# ECO on R26 (76 hold buffers) was stopped at 4,072 faults in the router's
# first pass, and swaps release no wire.
LANE_ECO_SETUP_MARGIN_PS  = 5
LANE_ECO_HOLD_MARGIN_PS   = 5
# The ECO gives the driver of an input pin over this slew at SS its next
# faster flavour (the limit is 320 ps)
LANE_ECO_MAX_SLEW_PS      = 310
LANE_ECO_CLOCK_SLEW_PS    = 58

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
LANE_MIN_ROUTING_LAYER = M2
LANE_MAX_ROUTING_LAYER = M6

# Share of each layer's tracks withheld from global routing
LANE_GROUTE_ADJUSTMENT    = 0.25
LANE_GROUTE_M2_ADJUSTMENT = 0.50

# Slew and load margin of the repair at global route, in percent of the
# limits: R13's extracted slews were up to 32% above the route's estimates.
LANE_SLEW_MARGIN_PCT      = 30

# The kit has no antenna rules and no diode cell, so repair runs only if a
# violation is found, and then stops for want of a diode.
LANE_ANTENNA_DIODE        =

# -----------------------------------------------------------------------------
# Final
# -----------------------------------------------------------------------------
LANE_FILL_CELLS           = $(foreach vt,$(LANE_VT_LIST),FILLERxp5_ASAP7_75t_$(subst VT,,$(vt)) FILLER_ASAP7_75t_$(subst VT,,$(vt)))
LANE_GDS_ALLOW_EMPTY      = fake(ram|regfile).*
