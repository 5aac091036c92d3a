# =============================================================================
# channels.tcl : cells other than repeaters moved out of the channels
# =============================================================================
# The global placer does not honour the channels' soft blockages, and it put
# the APB read mux and reset logic beside the south pins. Legalization also
# pushes cells left over a lane into the nearest channel. Such cells are moved
# into the spine beyond the edge of their channel, straight up or down, and
# only buffers, inverters, delay cells and ties stay for the repairs. Where
# the spine's edge rows are full, legalization puts a cell back in the
# channel's top row, so each later pass moves cells further into the spine.
proc clear_channels {rows} {
  set block [ord::get_db_block]
  set bottom [[$block getDieArea] yMin]
  set moved 0
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} continue
    set box [$blockage getBBox]
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [regexp {^(BUF|HB|INV|TAPCELL|TIEHI|TIELO)} [$master getName]]} continue
      if {[$inst getPlacementStatus] ni {PLACED SUGGESTED}} continue
      set cell [$inst getBBox]
      if {[$cell xMax] <= [$box xMin] || [$cell xMin] >= [$box xMax]
          || [$cell yMax] <= [$box yMin] || [$cell yMin] >= [$box yMax]} continue
      set depth [expr {$rows * [$master getHeight]}]
      if {[$box yMin] == $bottom} {
        set y [expr {[$box yMax] + $depth}]
      } else {
        set y [expr {[$box yMin] - [$master getHeight] - $depth}]
      }
      $inst setLocation [$cell xMin] $y
      incr moved
    }
  }
  return $moved
}
