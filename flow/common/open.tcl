# =============================================================================
# open.tcl : libraries and database for an OpenROAD stage
# =============================================================================
set_thread_count $::env(THREADS)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# -----------------------------------------------------------------------------
# Liberty by corner
# -----------------------------------------------------------------------------
# The macros have one typical view, which stands in at every corner and
# carries its own derate in the constraints. A level adds the views of its
# hardened blocks in EXTRA_LIBS_slow, EXTRA_LIBS_typical and EXTRA_LIBS_fast.
set lib_dir   $::env(PLATFORM_DIR)/lib/NLDM
set lib_dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
set vt_list   [lsort -unique [concat $::env(VT_LIST) RVT]]

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  set process [dict get {slow SS typical TT fast FF} $corner]
  foreach vt $vt_list {
    dict for {family date} $lib_dates {
      read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_${family}_${vt}_${process}_nldm_${date}.lib*]
    }
  }
  foreach macro $::env(MACRO_NAMES) {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
  if {[info exists ::env(EXTRA_LIBS_$corner)]} {
    foreach lib $::env(EXTRA_LIBS_$corner) {
      read_liberty -corner $corner $lib
    }
  }
}

read_db $::env(IN_DB)

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
# A stage stops when its constraints name an object that is not there or
# leave an endpoint untimed. In shift and bist, OpenSTA passes no clock
# through a gate whose enable is held high, so the registers behind it are
# counted but left to sign-off, which times them.
proc read_constraints {sdc {untimed_allowed 0}} {
  utl::teeStringBegin
  read_sdc $sdc
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
  set messages [utl::teeStringEnd]
  foreach line [split $messages "\n"] {
    if {[regexp {not found|no clock|loop} $line]
        || ([regexp {[Uu]nconstrained} $line] && !$untimed_allowed)} {
      error "constraints $sdc: $line"
    }
  }
}

# -----------------------------------------------------------------------------
# Parasitic estimates
# -----------------------------------------------------------------------------
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock  $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
