# ==============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ==============================================================================

# Any failure, or a check that cannot run, ends with status 1.
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/flow/3_place.odb"}]
set failures 0

proc fail {text} {
  global failures
  puts "FAIL: $text"
  incr failures
}

proc pass {text} {
  puts "pass: $text"
}

proc finish {} {
  global failures
  if {$failures} {
    puts "check_floorplan: $failures failures"
    exit 1
  }
  puts "check_floorplan: all checks passed"
  exit 0
}

if {[catch {read_db $database} message]} {
  fail "cannot read $database: $message"
  finish
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------
set start_utilization 0.56
set aspect            1.5
set frozen_width      259.254
set frozen_height     172.800
set halo              1.08
set min_channel       17.0
set chains            12
set edge_tolerance    0.001

set limits [open signoff/acf_bridge.limits.toml]
set limits_text [read $limits]
close $limits
if {![regexp {top_layer\s*=\s*"(M[0-9])"} $limits_text -> top_layer]} {
  fail "signoff/acf_bridge.limits.toml gives no routing top_layer"
  finish
}

set macro_list {
  fakeram_256x128   u_rx_bank0      MY south
  fakeram_256x128   u_rx_bank1      R0 south
  fakeram_256x128   u_rx_bank2      MY south
  fakeram_256x128   u_rx_bank3      R0 south
  fakeregfile_64x64 u_rx_id_mem     R0 south
  fakeram7_64x28    u_rx_seq_mem    R0 any
  fakeregfile_64x64 u_heap_mem      R0 any
  fakeram_256x128   u_tx_asm_mem    R0 northeast
  fakeregfile_32x46 u_tx_state_mem  R0 east
}

# ------------------------------------------------------------------------------
# Flow settings
# ------------------------------------------------------------------------------
proc read_text {path} {
  if {[catch {open $path} channel]} {
    fail "cannot read $path"
    return ""
  }
  set text [read $channel]
  close $channel
  return $text
}

if {![regexp {figure\s*=\s*"die_area_um2"\s*\n\s*max\s*=\s*([0-9.]+)} $limits_text -> die_area_limit]} {
  fail "signoff/acf_bridge.limits.toml gives no die_area_um2 goal"
  finish
}

set layer_settings 0
foreach script [glob flow/scripts/*.tcl] {
  foreach {line kind layers} [regexp -all -inline {set_routing_layers\s+-(signal|clock)\s+(M[0-9]-M[0-9])} [read_text $script]] {
    incr layer_settings
    if {[lindex [split $layers -] 1] ne $top_layer} {
      fail "$script routes $kind nets on $layers, not up to $top_layer"
    }
  }
}
if {!$layer_settings} {
  fail "no flow script sets the routing layers"
} else {
  pass "$layer_settings routing layer settings end at $top_layer"
}

# ------------------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------------------
set core        [$block getCoreArea]
set core_left   [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right  [um [$core xMax]]
set core_top    [um [$core yMax]]
set core_width  [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]

if {abs($core_width / $core_height - $aspect) > 0.01} {
  fail [format "core is %.2f x %.2f um, not 3:2 with the long side east-west" $core_width $core_height]
} elseif {abs($core_width - $frozen_width) > $edge_tolerance || abs($core_height - $frozen_height) > $edge_tolerance} {
  fail [format "core is %.3f x %.3f um, not the frozen %.3f x %.3f um" $core_width $core_height $frozen_width $frozen_height]
} else {
  pass [format "core %.2f x %.2f um, the frozen outline" $core_width $core_height]
}

set die      [$block getDieArea]
set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
if {$die_area > $die_area_limit} {
  fail [format "die area %.0f um2, over %.0f um2" $die_area $die_area_limit]
} else {
  pass [format "die area %.0f um2 (at most %.0f um2)" $die_area $die_area_limit]
}

set area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
set utilization [expr {$area / ($core_width * $core_height)}]
if {$unplaced} {
  fail "$unplaced instances are not placed"
}
if {$utilization < $start_utilization - 0.01 || $utilization > $start_utilization + 0.14} {
  fail [format "utilization %.1f%%, outside %.0f%% to %.0f%%" [expr {100 * $utilization}] \
    [expr {100 * $start_utilization - 1}] [expr {100 * $start_utilization + 14}]]
} else {
  pass [format "utilization %.1f%%" [expr {100 * $utilization}]]
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
set boxes [dict create]
foreach {master wrapper orientation edge} $macro_list {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp "(^|\[./\])${wrapper}\[./\]\[^./\]+\$" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fail "[llength $found] instances of $master end in $wrapper"
    continue
  }
  set inst [lindex $found 0]
  set box  [$inst getBBox]
  dict set boxes $wrapper [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  if {[$inst getOrient] ne $orientation} {
    fail "$wrapper is [$inst getOrient], not $orientation"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$wrapper is [$inst getPlacementStatus], not fixed"
  }
  lassign [dict get $boxes $wrapper] left bottom right top
  if {$left < $core_left - $edge_tolerance || $bottom < $core_bottom - $edge_tolerance ||
      $right > $core_right + $edge_tolerance || $top > $core_top + $edge_tolerance} {
    fail "$wrapper lies outside the core"
  }
  if {$edge eq "south" && abs($bottom - $core_bottom) > $edge_tolerance} {
    fail "$wrapper is not on the south core edge"
  }
  if {$edge in {north northeast} && abs($top - $core_top) > $edge_tolerance} {
    fail "$wrapper is not on the north core edge"
  }
  if {$edge in {east northeast} && abs($right - $core_right) > $edge_tolerance} {
    fail "$wrapper is not on the east core edge"
  }
}

proc touches {a b} {
  global edge_tolerance
  lassign $a left bottom right top
  lassign $b other_left other_bottom other_right other_top
  set y_overlap [expr {min($top, $other_top) - max($bottom, $other_bottom) > $edge_tolerance}]
  set x_overlap [expr {min($right, $other_right) - max($left, $other_left) > $edge_tolerance}]
  return [expr {($y_overlap && (abs($right - $other_left) <= $edge_tolerance || abs($left - $other_right) <= $edge_tolerance)) ||
                ($x_overlap && (abs($top - $other_bottom) <= $edge_tolerance || abs($bottom - $other_top) <= $edge_tolerance))}]
}

proc overlaps {a b} {
  global edge_tolerance
  lassign $a left bottom right top
  lassign $b other_left other_bottom other_right other_top
  return [expr {min($right, $other_right) - max($left, $other_left) > $edge_tolerance &&
                min($top, $other_top) - max($bottom, $other_bottom) > $edge_tolerance}]
}

# Rows under 14 um get no tap, so every macro is flush with a core edge or
# with another macro.
dict for {wrapper box} $boxes {
  lassign $box left bottom right top
  set flush [expr {abs($left - $core_left) <= $edge_tolerance || abs($right - $core_right) <= $edge_tolerance ||
                   abs($bottom - $core_bottom) <= $edge_tolerance || abs($top - $core_top) <= $edge_tolerance}]
  dict for {other other_box} $boxes {
    if {$other eq $wrapper} continue
    if {[overlaps $box $other_box]} {
      fail "$wrapper overlaps $other"
    }
    if {[touches $box $other_box]} {
      set flush 1
    }
  }
  if {!$flush} {
    fail "$wrapper is flush with neither a core edge nor another macro"
  }
}

# Banks in a row west to east, facing pairs with a channel between the pins
# and the backs of banks 1 and 2 abutting.
if {[dict size $boxes] == [expr {[llength $macro_list] / 4}]} {
  set edges {}
  foreach index {0 1 2 3} {
    lappend edges {*}[lrange [dict get $boxes u_rx_bank$index] 0 2]
  }
  lassign $edges left0 bottom0 right0 left1 bottom1 right1 left2 bottom2 right2 left3 bottom3 right3
  foreach {name width} [list "channel 0-1" [expr {$left1 - $right0}] "channel 2-3" [expr {$left3 - $right2}]] {
    if {$width < $min_channel} {
      fail [format "bank $name is %.2f um, under %.1f" $width $min_channel]
    } else {
      pass [format "bank $name %.2f um" $width]
    }
  }
  if {abs($left2 - $right1) > $edge_tolerance} {
    fail "banks 1 and 2 do not abut"
  }
  pass "[dict size $boxes] macros found"
}

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set box [$inst getBBox]
  set cell [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  dict for {wrapper macro_box} $boxes {
    lassign $macro_box left bottom right top
    set halo_box [list [expr {$left - $halo}] [expr {$bottom - $halo}] [expr {$right + $halo}] [expr {$top + $halo}]]
    if {[overlaps $cell $halo_box]} {
      incr intruders
      if {$intruders <= 5} {
        fail "[$inst getName] lies within $halo um of $wrapper"
      }
    }
  }
}
if {!$intruders} {
  pass "no cell within $halo um of a macro"
}

if {[dict size $boxes] == [expr {[llength $macro_list] / 4}]} {
  foreach {west east} {u_rx_bank0 u_rx_bank1 u_rx_bank2 u_rx_bank3} {
    set channel_left  [lindex [dict get $boxes $west] 2]
    set channel_right [lindex [dict get $boxes $east] 0]
    set channel_top   [lindex [dict get $boxes $west] 3]
    set covered 0
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {[$blockage isSoft] && [um [$box xMin]] <= $channel_left + $edge_tolerance &&
          [um [$box xMax]] >= $channel_right - $edge_tolerance &&
          [um [$box yMin]] < $channel_top && [um [$box yMax]] >= $channel_top} {
        set covered 1
      }
    }
    if {!$covered} {
      fail "no soft blockage covers the mouth of the channel between $west and $east"
    } else {
      pass "soft blockage at the mouth of $west and $east"
    }
  }
}

# ------------------------------------------------------------------------------
# Pin sides
# ------------------------------------------------------------------------------
set die        [$block getDieArea]
set die_left   [um [$die xMin]]
set die_bottom [um [$die yMin]]
set die_right  [um [$die xMax]]
set die_top    [um [$die yMax]]
set die_middle [expr {0.5 * ($die_bottom + $die_top)}]

set sides {
  {^(rx[01]_|tx[01]_|clk_rx[01]$|clk_tx$|rst_rx[01]_n$|rst_tx_n$)} west  any
  {^msg_in_}                                                      east  south
  {^msg_out_}                                                     east  south
  {^(ahb_|gptp_time|clk_ahb$|rst_ahb_n$)}                         north any
  {^(scan_|test_mode$|clk_core$|rst_core_n$)}                     south any
}

set misplaced 0
set pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne $top_layer} {
          fail "supply pin $name is on [[$box getTechLayer] getName], not $top_layer"
        }
      }
    }
    continue
  }
  set side ""
  foreach {pattern wanted half} $sides {
    if {[regexp $pattern $name]} {
      set side $wanted
      break
    }
  }
  if {$side eq ""} {
    fail "port $name has no side in the plan"
    continue
  }
  set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        fail "port $name is on [[$box getTechLayer] getName], above $top_layer"
      }
    }
  }
  set pin_boxes [$bterm getBBox]
  set x [expr {0.5 * ([um [$pin_boxes xMin]] + [um [$pin_boxes xMax]])}]
  set y [expr {0.5 * ([um [$pin_boxes yMin]] + [um [$pin_boxes yMax]])}]
  set found ""
  if {abs($x - $die_left) < 0.5}   { set found west }
  if {abs($x - $die_right) < 0.5}  { set found east }
  if {abs($y - $die_bottom) < 0.5} { set found south }
  if {abs($y - $die_top) < 0.5}    { set found north }
  incr pins
  if {$found ne $side || ($half eq "north" && $y < $die_middle) || ($half eq "south" && $y > $die_middle)} {
    incr misplaced
    if {$misplaced <= 5} {
      fail [format "port $name at (%.2f, %.2f) is not on the %s edge%s" $x $y $side [expr {$half eq "any" ? "" : ", $half half"}]]
    }
  }
}
if {$misplaced} {
  fail "$misplaced of $pins ports are off their side"
} else {
  pass "$pins ports on their sides"
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
proc clock_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    set input  [$driver findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Scan inputs and ports reached from a net, through buffers and inverters
# that repair may have put on it.
proc scan_sinks {net} {
  set found {}
  set nets [list $net]
  for {set index 0} {$index < [llength $nets] && $index < 256} {incr index} {
    set current [lindex $nets $index]
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|HB|INV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set scan_flops [dict create]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] 0
  }
}

set scan_inputs [llength [lsearch -all -inline -regexp [lmap bterm [$block getBTerms] {$bterm getName}] {^scan_in\[}]]
if {$scan_inputs != $chains} {
  fail "$scan_inputs scan inputs, not $chains"
}

for {set chain 0} {$chain < $scan_inputs} {incr chain} {
  set net     [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length  0
  set domains [dict create]
  set last    ""
  set ended   ""
  while {$ended eq ""} {
    set reached [scan_sinks $net]
    if {[llength $reached] != 1} {
      fail "chain $chain branches or stops after $length flops at [$net getName] ([llength $reached] scan sinks: [lmap item $reached {expr {[lindex $item 0] eq "port" ? [lindex $item 1] : [[lindex $item 1] getName]}}])"
      set ended none
      break
    }
    lassign [lindex $reached 0] kind next
    if {$kind eq "port"} {
      set ended $next
      break
    }
    if {[dict get $scan_flops [$next getName]]} {
      fail "chain $chain meets [$next getName] a second time"
      set ended none
      break
    }
    dict set scan_flops [$next getName] 1
    dict set domains [clock_source [[$next findITerm CLK] getNet]] 1
    set last $next
    incr length
    set net [[$next findITerm QN] getNet]
  }
  if {$ended ne "scan_out\[$chain\]"} {
    fail "chain $chain from scan_in\[$chain\] does not reach scan_out\[$chain\] (stitched over $length flops)"
    continue
  }
  if {[dict size $domains] != 1 || [dict keys $domains] eq ""} {
    fail "chain $chain spans clocks [dict keys $domains]"
  }
  if {[regexp {(^|[./])stage1(\\?\[[0-9]+\\?\])?(\$|$)} [$last getName]]} {
    fail "chain $chain ends on the synchronizer first stage [$last getName]"
  }
  pass "chain $chain: $length flops on [dict keys $domains]"
}

set loose 0
dict for {name used} $scan_flops {
  if {!$used} {
    incr loose
  }
}
if {$loose} {
  fail "$loose scan flops are on no chain"
} else {
  pass "every one of [dict size $scan_flops] scan flops is on a chain"
}

finish
