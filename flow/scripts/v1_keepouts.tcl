# ==============================================================================
# v1_keepouts.tcl : via-1 keep-outs beside clock gate pin cuts
# ==============================================================================

# The technology LEF gives V1 only 18 nm of spacing and no corner rule, so
# the router can drop a via on the M1 finger of an ICG*DC clock or enable
# pin 18.4 or 20.6 nm corner to corner from the pin's own cut, where the
# kit's deck asks 23 nm (V1.S.2, three markers on run 010). An 18 nm V1
# obstruction goes on each such spot that lies on an M1 track, and comes
# off again once the routing is done.
proc add_v1_keepouts {block} {
  set layer [[[$block getDataBase] getTech] findLayer V1]
  set count 0
  foreach inst [$block getInsts] {
    if {![string match ICG*DC_ASAP7_75t_* [[$inst getMaster] getName]]} continue
    set bbox   [$inst getBBox]
    set width  [$bbox getDX]
    set height [$bbox getDY]
    set orient [$inst getOrient]
    foreach site {{2304 180} {270 180} {1098 180}} {
      lassign $site x y
      if {$orient in {MY R180}} { set x [expr {$width - $x - 18}] }
      if {$orient in {MX R180}} { set y [expr {$height - $y - 18}] }
      set x [expr {[$bbox xMin] + $x}]
      set y [expr {[$bbox yMin] + $y}]
      if {$x % 36 != 0} continue
      odb::dbObstruction_create $block $layer $x $y [expr {$x + 18}] [expr {$y + 18}]
      incr count
    }
  }
  puts "v1 keep-outs: $count"
}

proc remove_v1_keepouts {block} {
  foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "V1"} {
      odb::dbObstruction_destroy $obstruction
    }
  }
}
