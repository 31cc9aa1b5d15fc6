# ==============================================================================
# pin_spans.tcl : span of each port group along its die edge
# ==============================================================================
# A report for the integration notes (section 2.1), not a check. It reads a
# database with placed pins and prints, for each group of ports, its edge,
# layer, pin count and span along the edge, measured from the die's lower
# left corner (y on the west and east edges, x on the north and south
# edges). A port that has no placed pin, lies on no edge, or belongs to no
# group stops the report with exit code 2.
#
#   ODB=build/flow/6_final.odb openroad -exit -no_init scripts/pin_spans.tcl

if {![info exists ::env(ODB)] || ![file readable $::env(ODB)]} {
  puts "pin_spans: ODB not set or not readable"
  exit 2
}
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# Groups in the order of the integration notes. A port joins the first
# group whose pattern matches; msg_in_keep is reported apart because the
# block does not use it and the pin placer puts it away from msg_in_.
set groups {
  rx        {rx0_* rx1_* clk_rx0 clk_rx1 rst_rx0_n rst_rx1_n}
  tx        {tx0_* tx1_* clk_tx rst_tx_n}
  msg_out   {msg_out_*}
  msg_in_keep {msg_in_keep*}
  msg_in    {msg_in_*}
  ahb       {ahb_* clk_ahb rst_ahb_n}
  gptp_time {gptp_time*}
  clk_core  {clk_core}
  rst_core_n {rst_core_n}
  scan      {scan_* test_mode}
}

proc edge_of {box die} {
  set tol 10
  if {[$box xMin] - [$die xMin] <= $tol} { return West }
  if {[$die xMax] - [$box xMax] <= $tol} { return East }
  if {[$die yMax] - [$box yMax] <= $tol} { return North }
  if {[$die yMin] - [$box yMin] >= -$tol} { return South }
  return none
}

set status 0
foreach {name patterns} $groups { set count($name) 0 }
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {[$bterm getSigType] eq "POWER" || [$bterm getSigType] eq "GROUND"} continue
  set group ""
  foreach {name patterns} $groups {
    foreach pattern $patterns {
      if {[string match $pattern $port]} { set group $name; break }
    }
    if {$group ne ""} break
  }
  if {$group eq ""} {
    puts "pin_spans: port $port belongs to no group"
    set status 2
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    puts "pin_spans: port $port has no pin"
    set status 2
    continue
  }
  set port_keys {}
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      set edge [edge_of $box $die]
      if {$edge eq "none"} {
        puts "pin_spans: port $port has a pin off the die edge"
        set status 2
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$edge eq "West" || $edge eq "East"} {
        set lo [expr {([$box yMin] - [$die yMin]) / double($dbu)}]
        set hi [expr {([$box yMax] - [$die yMin]) / double($dbu)}]
      } else {
        set lo [expr {([$box xMin] - [$die xMin]) / double($dbu)}]
        set hi [expr {([$box xMax] - [$die xMin]) / double($dbu)}]
      }
      set key "$group $edge $layer"
      if {![info exists lo_of($key)]} {
        set lo_of($key) $lo
        set hi_of($key) $hi
        set n_of($key) 0
        lappend keys($group) $key
      }
      if {$lo < $lo_of($key)} { set lo_of($key) $lo }
      if {$hi > $hi_of($key)} { set hi_of($key) $hi }
      if {[lsearch -exact $port_keys $key] < 0} { lappend port_keys $key }
    }
  }
  incr count($group)
  foreach key $port_keys { incr n_of($key) }
}

puts [format "%-12s %-6s %-5s %5s  %s" group edge layer pins "span, um"]
foreach {name patterns} $groups {
  if {$count($name) == 0} {
    puts "pin_spans: group $name has no port"
    set status 2
    continue
  }
  foreach key $keys($name) {
    lassign $key group edge layer
    puts [format "%-12s %-6s %-5s %5d  %.1f-%.1f" $group $edge $layer $n_of($key) $lo_of($key) $hi_of($key)]
  }
  if {[llength $keys($name)] > 1} {
    puts "pin_spans: group $name lies on more than one edge or layer"
  }
}
exit $status
