# ==============================================================================
# cts.tcl : clock trees, SRAM clock pins and post-tree repair
# ==============================================================================

source $::env(FLOW_SCRIPTS)/setup.tcl

set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# SRAM clock pins off the tree
# ------------------------------------------------------------------------------
# The tree builder puts macros on a tree of their own, which clocks them
# well apart from their registers. Their clock pins are taken off before
# the tree is built and hung on the register tree afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk} && [$iterm getNet] ne "NULL"} {
      lappend macro_clocks [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}

# ------------------------------------------------------------------------------
# Clock gate clones
# ------------------------------------------------------------------------------
# A gate whose registers spread over 50 to 140 um got two buffer levels of
# its own under it, which put every gated register about 345 ps from the
# port and left 124 ps of skew (run 006). Each gate is cloned next to its
# registers instead, in parts of at most 24 registers and about 24 fF, and
# drives them directly (run 007: 88.6 ps of skew, 389 ps of insertion).
set gate_sink_limit  24
set gate_load_limit  24.0
set gate_small_load  14.0
set gate_pin_cap     0.45
set gate_wire_cap    0.172
set gate_small       [[ord::get_db] findMaster ICGx5_ASAP7_75t_L]
set gate_large       [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]

# Sink grouping
# Half perimeter grown with the square root of the sink count, a rough
# Steiner length for a cluster of flops.
proc group_load {points pin_cap wire_cap} {
  set xs {}
  set ys {}
  foreach point $points {
    lappend xs [lindex $point 1]
    lappend ys [lindex $point 2]
  }
  set count  [llength $points]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set wire   [expr {($width + $height) * (0.5 + 0.25 * sqrt($count))}]
  return [expr {$count * $pin_cap + $wire * $wire_cap}]
}

# Points are {iterm x y} in microns. A group over either limit is halved at
# the median of its longer side until every part fits. The limit is on load
# rather than span, since a span limit alone left lone flops on a gate each.
proc split_sinks {points sink_limit load_limit} {
  set xs {}
  set ys {}
  foreach point $points {
    lappend xs [lindex $point 1]
    lappend ys [lindex $point 2]
  }
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set load [group_load $points $::gate_pin_cap $::gate_wire_cap]
  if {[llength $points] == 1 || ([llength $points] <= $sink_limit && $load <= $load_limit)} {
    return [list $points]
  }
  set axis   [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $points]
  set half   [expr {[llength $sorted] / 2}]
  return [concat \
    [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $sink_limit $load_limit] \
    [split_sinks [lrange $sorted $half end] $sink_limit $load_limit]]
}

# Gates and their register sinks
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

set gate_nets   {}
set clone_count 0
set split_count 0
set gate_report [open $build/reports/gate_clones.rpt w]
puts $gate_report [format "%-64s %5s %6s %6s  %s" gate sinks "um" clones masters]

foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  if {$output eq "NULL"} continue
  set points {}
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
    if {![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} continue
    lassign [$iterm getAvgXY] found x y
    lappend points [list $iterm [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  if {[llength $points] == 0} continue

  set groups [split_sinks $points $gate_sink_limit $gate_load_limit]
  set all_xs {}
  set all_ys {}
  foreach point $points {
    lappend all_xs [lindex $point 1]
    lappend all_ys [lindex $point 2]
  }
  set span [expr {max([tcl::mathfunc::max {*}$all_xs] - [tcl::mathfunc::min {*}$all_xs],
                      [tcl::mathfunc::max {*}$all_ys] - [tcl::mathfunc::min {*}$all_ys])}]

  # The first group stays on the original gate and net, which also keeps
  # any load that is not a register clock pin.
  set masters {}
  set index 0
  foreach group $groups {
    if {$index == 0} {
      set cell $gate
      set net  $output
    } else {
      set cell [odb::dbInst_create $block $gate_small [$gate getName]_clone$index]
      set net  [odb::dbNet_create $block [$output getName]_clone$index]
      $net setSigType CLOCK
      foreach pin {CLK ENA SE} {
        set source [[$gate findITerm $pin] getNet]
        if {$source ne "NULL"} {
          [$cell findITerm $pin] connect $source
        }
      }
      [$cell findITerm GCLK] connect $net
      foreach point $group {
        [lindex $point 0] connect $net
      }
      incr clone_count
    }

    set master [expr {[group_load $group $gate_pin_cap $gate_wire_cap] > $gate_small_load ? $gate_large : $gate_small}]
    $cell swapMaster $master
    lappend masters [string map {_ASAP7_75t_L ""} [$master getName]]

    set sum_x 0.0
    set sum_y 0.0
    foreach point $group {
      set sum_x [expr {$sum_x + [lindex $point 1]}]
      set sum_y [expr {$sum_y + [lindex $point 2]}]
    }
    set count [llength $group]
    set x [expr {int($sum_x / $count * $dbu - [$master getWidth] / 2)}]
    set y [expr {int($sum_y / $count * $dbu - [$master getHeight] / 2)}]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED

    lappend gate_nets [$net getName]
    incr index
  }
  if {[llength $groups] > 1} {
    incr split_count
  }
  puts $gate_report [format "%-64s %5d %6.1f %6d  %s" [$gate getName] [llength $points] $span \
    [expr {[llength $groups] - 1}] [lsort -unique $masters]]
}
puts $gate_report [format "%d gates, %d split, %d clones, %d SE pins added to the test nets" [llength $gates] $split_count $clone_count $clone_count]
close $gate_report

# Legalisation
global_connect
detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------
# LVT buffers throughout, since an RVT tree at this size needs 360 ps or
# more against the 350 ps limit. The platform estimates clock wires at
# 51 ohm/um, where the M5 that carries them has 19.
set_wire_rc -clock -layer M5

# The tree builder treats the clock gates as macro sinks. By default it
# groups them four at a time over up to 168 um, which left the gated egress
# queue registers 240 ps ahead of the ungated ones. Clusters of eight gates
# within 40 um bring the gated branches to within about 100 ps of the rest.
# Only the port nets are listed, so the tree builder grows nothing under
# the gates, which drive their registers directly.
set root_nets {}
foreach port {clk_core clk_rx0 clk_rx1 clk_tx clk_ahb} {
  lappend root_nets [[[$block findBTerm $port] getNet] getName]
}

clock_tree_synthesis \
  -clk_nets $root_nets \
  -root_buf BUFx24_ASAP7_75t_L \
  -buf_list {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} \
  -sink_clustering_enable \
  -macro_clustering_size 8 \
  -macro_clustering_max_diameter 40 \
  -apply_ndr none

# ------------------------------------------------------------------------------
# Tree queries
# ------------------------------------------------------------------------------
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The net that feeds the buffer or gate driving this net, or nothing at
# the clock port.
proc parent_net {net} {
  set driver [driver_of $net]
  if {$driver eq ""} {
    return ""
  }
  foreach name {A CLK} {
    set input [$driver findITerm $name]
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
      return [$input getNet]
    }
  }
  return ""
}

# The clock port at the root of a net, or nothing where the net lies behind
# a clock gate, since a macro must not stop with a gated branch.
proc ungated_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "" || [string match ICG* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [parent_net $net]
    if {$net eq ""} {
      return ""
    }
  }
  return ""
}

# Nets that a tree buffer drives and that reach register clock pins.
proc leaf_nets {} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    set buffered 0
    set registers 0
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[$iterm isOutputSignal] && [string match BUF* $master]} {
        set buffered 1
      } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} $master]} {
        set registers 1
      }
    }
    if {$buffered && $registers} {
      lappend leaves $net
    }
  }
  return $leaves
}

# ------------------------------------------------------------------------------
# Core tree levels
# ------------------------------------------------------------------------------
# The tree builder puts a BUFx24 at every branch point of the gate tree, and
# levels 1 and 3 drive two branches of 12 to 14 fF each in about 35 ps, most
# of it the cell's own delay. Both levels are removed and their branches hung
# on the level above, with the dummy loads that balanced them. The register
# tree loses its single-load top buffer to match. This took the median gate
# output from 341 to 310 ps and the register leaves from 325 to 297 ps
# (run 013).
proc remove_buffer {buffer} {
  set input  [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $buffer} {
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

foreach inst [$block getInsts] {
  if {![string match clkload* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set driver [driver_of [$iterm getNet]]
      if {$driver ne "" && [regexp {^clkbuf_.*_clk_core$} [$driver getName]]} {
        odb::dbInst_destroy $inst
        break
      }
    }
  }
}

set removed {}
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_[13]_[0-9]+_[0-9]+_clk_core$} [$inst getName]]} {
    lappend removed $inst
  }
}
foreach iterm [[[$block findBTerm clk_core] getNet] getITerms] {
  if {[string match clkbuf_regs_* [[$iterm getInst] getName]]} {
    lappend removed [$iterm getInst]
  }
}
foreach inst $removed {
  remove_buffer $inst
}

# Gates off the branch nets
# A gate that the tree builder hung on a branch net runs a whole leaf stage
# ahead of the others, so it moves to the nearest gate leaf.
set gate_leaves {}
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_leaf_[0-9]+_clk_core$} [$inst getName]]} {
    lappend gate_leaves $inst
  }
}
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set clock [$gate findITerm CLK]
  if {[$clock getNet] eq "NULL"} continue
  set driver [driver_of [$clock getNet]]
  if {$driver eq "" || ![regexp {^clkbuf_[0-9]+_.*clk_core$} [$driver getName]]} continue
  lassign [center_of $gate] x y
  set best ""
  set best_distance 1e30
  foreach leaf $gate_leaves {
    lassign [center_of $leaf] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  $clock connect [[$best findITerm Y] getNet]
}

# ------------------------------------------------------------------------------
# Lowest branches by region
# ------------------------------------------------------------------------------
# Branch points that fall on the frame banks are moved into the channels.
# In run 013, one gate branch at (56, 86) drove twelve leaves from the
# pocket south-west of bank0 to the channel east of it, and its gates
# switched up to 70 ps after the median. Register branches in the channel between bank0 and bank1
# drove leaves up to 100 um away, beyond bank2. Lowest branches are grouped
# again by region, at most ten leaves and about 50 fF each, with a buffer at
# the centre of each group. A gate tree group stays on its branch's parent
# net, because after the cut a few upper nets serve wide areas, and the
# nearest of them took every western group, 40 to 60 ps late. A register
# tree group hangs on the nearest net one level up.
set branch_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set branch_pin_cap 2.3
set branch_count_limit 10
set branch_load_limit  50.0

# As split_sinks, but a group is cut at its widest gap where that exceeds
# 20 um, so that no group straddles a bank.
proc split_branch {points} {
  global branch_count_limit branch_load_limit branch_pin_cap gate_wire_cap
  if {[llength $points] == 1 || ([llength $points] <= $branch_count_limit
                                 && [group_load $points $branch_pin_cap $gate_wire_cap] <= $branch_load_limit)} {
    return [list $points]
  }
  set xs {}
  set ys {}
  foreach point $points {
    lappend xs [lindex $point 1]
    lappend ys [lindex $point 2]
  }
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis   [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $points]
  set cut    [expr {[llength $sorted] / 2}]
  set widest 20.0
  for {set i 1} {$i < [llength $sorted]} {incr i} {
    set gap [expr {[lindex $sorted $i $axis] - [lindex $sorted [expr {$i - 1}] $axis]}]
    if {$gap > $widest} {
      set cut    $i
      set widest $gap
    }
  }
  return [concat [split_branch [lrange $sorted 0 [expr {$cut - 1}]]] [split_branch [lrange $sorted $cut end]]]
}

proc load_points {net} {
  global dbu
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [center_of [$iterm getInst]] x y
      lappend points [list $iterm [expr {$x / $dbu}] [expr {$y / $dbu}]]
    }
  }
  return $points
}

proc group_center {points} {
  set xs {}
  set ys {}
  foreach point $points {
    lappend xs [lindex $point 1]
    lappend ys [lindex $point 2]
  }
  return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}] \
               [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]]
}

proc place_center {inst points} {
  global dbu
  lassign [group_center $points] x y
  set master [$inst getMaster]
  $inst setLocation [expr {int($x * $dbu - [$master getWidth] / 2)}] [expr {int($y * $dbu - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}

proc lowest_branches {leaf_pattern} {
  set branches [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $leaf_pattern [$inst getName]]} {
      set driver [driver_of [[$inst findITerm A] getNet]]
      dict set branches [$driver getName] $driver
    }
  }
  return [dict values $branches]
}

set region_index 0
proc new_branch {parent points} {
  global block branch_master region_index
  set buffer [odb::dbInst_create $block $branch_master clkbuf_region_$region_index]
  set net    [odb::dbNet_create $block clknet_region_$region_index]
  incr region_index
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach point $points {
    [lindex $point 0] connect $net
  }
  place_center $buffer $points
}

# Gate tree
foreach branch [lowest_branches {^clkbuf_leaf_[0-9]+_clk_core$}] {
  set points [load_points [[$branch findITerm Y] getNet]]
  set groups [split_branch $points]
  place_center $branch [lindex $groups 0]
  foreach group [lrange $groups 1 end] {
    new_branch [[$branch findITerm A] getNet] $group
  }
}

# Register tree
set points  {}
set parents {}
foreach branch [lowest_branches {^clkbuf_leaf_[0-9]+_clk_core_regs$}] {
  set net [[$branch findITerm Y] getNet]
  foreach iterm [$net getITerms] {
    if {[string match clkload* [[$iterm getInst] getName]]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  lappend points {*}[load_points $net]
  set parent [[$branch findITerm A] getNet]
  if {[lsearch -exact $parents $parent] < 0} {
    lappend parents $parent
  }
  foreach iterm [$net getITerms] {
    $iterm disconnect
  }
  odb::dbInst_destroy $branch
  odb::dbNet_destroy $net
}
foreach group [split_branch $points] {
  lassign [group_center $group] x y
  set best ""
  set best_distance 1e30
  foreach parent $parents {
    lassign [center_of [driver_of $parent]] parent_x parent_y
    set distance [expr {abs($parent_x / $dbu - $x) + abs($parent_y / $dbu - $y)}]
    if {$distance < $best_distance} {
      set best $parent
      set best_distance $distance
    }
  }
  new_branch $best $group
}

# ------------------------------------------------------------------------------
# SRAM clock pins onto the register tree
# ------------------------------------------------------------------------------
# Each macro clock pin gets a leaf buffer of its own, fed from the net
# above the nearest register leaf. A pin loads 25 fF, as much as fifty
# flops, and hung directly on a register leaf it made that leaf the latest
# of the domain (438 ps at u_tx_asm_mem).
set leaves [leaf_nets]
set macro_buffer [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set macro_leaves [dict create]
set index 0
set report [open $build/reports/sram_clocks.rpt w]
foreach entry $macro_clocks {
  lassign $entry iterm old_net
  set name [[$iterm getInst] getName]
  set port [ungated_root $old_net]
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 1e30
  foreach net $leaves {
    if {[ungated_root $net] ne $port} continue
    lassign [[driver_of $net] getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no leaf net of $port for $name"
  }

  set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_$index]
  set leaf   [odb::dbNet_create $block clknet_macro_$index]
  incr index
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect [parent_net $best]
  [$buffer findITerm Y] connect $leaf
  $iterm connect $leaf
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  dict lappend macro_leaves $name $leaf
  puts $report [format "%-48s %-5s %-18s %-32s %8.1f um" $name [[$iterm getMTerm] getName] [$buffer getName] \
    [[parent_net $best] getName] [expr {$best_distance / double($dbu)}]]
}
close $report
global_connect

# ------------------------------------------------------------------------------
# Constraints against the built tree
# ------------------------------------------------------------------------------
# Port budgets count from the mean arrival at the registers, which only the
# built tree gives, so the SDC is read again with the tree marked built.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Level-2 buffers of the gate tree
# ------------------------------------------------------------------------------
# The tree builder places each level-2 buffer where it drove two level-3
# buffers. With level 3 removed above, it drives the level-4 and region
# buffers of its quadrant directly, from the quadrant's southern edge. In
# run 021 three of the five loads of clkbuf_2_3_0 lay 70 um north of it,
# so its net reached clkbuf_4_13 in 117 ps (platform wire estimate) and
# 2,361 registers behind that quadrant came 360 to 396 ps after the clock
# port at SS, against at most 360 ps everywhere in release 1.0. Each
# level-2 buffer is therefore tried at the centre of its loads' bounding
# box and halfway there, and kept where the latest arrival at any level-2
# load of the tree is least, by at least 1 ps. The wire from the root to
# a level-2 buffer has one load, so lengthening it costs less than the
# fanned-out wires it shortens.
proc level2_buffers {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^clkbuf_2_[0-9]+_0_clk_core$} [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc level2_latest {buffers} {
  set latest 0.0
  foreach buffer $buffers {
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
  }
  return $latest
}

set level2 [level2_buffers]
if {[llength $level2] != 4} {
  error "cts: [llength $level2] level-2 buffers in the gate tree, not 4"
}
set level2_report [open $build/reports/tree_levels.rpt w]
estimate_parasitics -placement
puts $level2_report [format "latest level-2 load as built: %.1f ps" [level2_latest $level2]]
foreach buffer $level2 {
  set xs {}
  set ys {}
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [center_of [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  set master [$buffer getMaster]
  set centre_x [expr {int(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 - [$master getWidth] / 2)}]
  set centre_y [expr {int(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2 - [$master getHeight] / 2)}]
  lassign [$buffer getLocation] built_x built_y
  set best [list $built_x $built_y]
  estimate_parasitics -placement
  set best_latest [level2_latest $level2]
  set built_latest $best_latest
  foreach {x y} [list [expr {($built_x + $centre_x) / 2}] [expr {($built_y + $centre_y) / 2}] $centre_x $centre_y] {
    $buffer setLocation $x $y
    estimate_parasitics -placement
    set latest [level2_latest $level2]
    if {$latest < $best_latest - 1.0} {
      set best [list $x $y]
      set best_latest $latest
    }
  }
  $buffer setLocation {*}$best
  puts $level2_report [format "%-24s %7.2f %7.2f -> %7.2f %7.2f um, latest level-2 load %6.1f -> %6.1f ps" \
    [$buffer getName] [expr {$built_x / double($dbu)}] [expr {$built_y / double($dbu)}] \
    [expr {[lindex $best 0] / double($dbu)}] [expr {[lindex $best 1] / double($dbu)}] $built_latest $best_latest]
}
close $level2_report
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Late leaf clusters
# ------------------------------------------------------------------------------
# The tree builder centres each branch buffer on its region and moves one
# that falls on a macro into the nearest channel. Leaves beyond the SRAM row
# then hang on one long branch net and reach their registers about 100 ps
# after the rest of the domain (run 005). Such leaves get a driver of their
# own at their centre, fed from the ancestor net that brings them nearest
# the domain's median leaf arrival.
proc clock_arrival {net} {
  set driver [driver_of $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [get_pins -quiet [$driver getName]/[[$iterm getMTerm] getName]]
      return [get_property $pin arrival_max_rise]
    }
  }
  return 0.0
}

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc mean_arrival {nets} {
  set sum 0.0
  foreach net $nets {
    set sum [expr {$sum + [clock_arrival $net]}]
  }
  return [expr {$sum / [llength $nets]}]
}

set late_margin 40.0
set late_report [open $build/reports/late_leaves.rpt w]
set leaves [leaf_nets]
set cluster_index 0
foreach port {clk_core} {
  set arrivals {}
  set ungated {}
  foreach net $leaves {
    set clocks {}
    foreach clock [get_property [get_pins [[driver_of $net] getName]/Y] clocks] {
      lappend clocks [get_name $clock]
    }
    if {$port ni $clocks} continue
    lappend arrivals [clock_arrival $net]
    if {[ungated_root $net] eq $port} {
      lappend ungated $net
    }
  }
  set target [median $arrivals]

  set groups [dict create]
  foreach net $ungated {
    if {[clock_arrival $net] > $target + $late_margin} {
      dict lappend groups [[parent_net $net] getName] $net
    }
  }

  dict for {parent_name late} $groups {
    set parent [$block findNet $parent_name]
    set before [mean_arrival $late]
    set sum_x 0
    set sum_y 0
    set xs {}
    set ys {}
    foreach net $late {
      lassign [[driver_of $net] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      lappend xs $x
      lappend ys $y
    }
    set count  [llength $late]
    set spread [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                       + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]

    # A single leaf, or leaves too far apart to share a driver, stay as built.
    if {$count < 2 || $spread > 80.0} {
      puts $late_report [format "%-28s %3d leaves under %-32s %8.1f ps, spread %6.1f um, left as built" \
        - $count $parent_name $before $spread]
      continue
    }
    set driver [odb::dbInst_create $block $macro_buffer clkbuf_cluster_$cluster_index]
    set branch [odb::dbNet_create $block clknet_cluster_$cluster_index]
    incr cluster_index
    $branch setSigType CLOCK
    $driver setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $driver setPlacementStatus PLACED
    [$driver findITerm Y] connect $branch
    foreach net $late {
      [[driver_of $net] findITerm A] connect $branch
    }

    set best     $parent
    set best_gap 1e30
    for {set above $parent} {$above ne "" && [ungated_root $above] ne ""} {set above [parent_net $above]} {
      [$driver findITerm A] connect $above
      estimate_parasitics -placement
      set gap [expr {abs([mean_arrival $late] - $target)}]
      if {$gap < $best_gap} {
        set best     $above
        set best_gap $gap
      }
    }
    [$driver findITerm A] connect $best
    estimate_parasitics -placement
    puts $late_report [format "%-28s %3d leaves from %-32s %8.1f -> %8.1f ps, median %8.1f ps" \
      [$driver getName] $count [$best getName] $before [mean_arrival $late] $target]
  }
}
close $late_report
global_connect

# ------------------------------------------------------------------------------
# Scheduled offsets
# ------------------------------------------------------------------------------
# Each listed instance is hung higher in its tree, on the ancestor net whose
# arrival comes nearest to its own latency plus the offset. Only early
# offsets are built here. A macro moves with its own leaf buffer.
set offsets [open constraints/clock_offsets.csv]
set offset_report [open $build/reports/clock_offsets.rpt w]
foreach line [split [read $offsets] "\n"] {
  set text [string trim $line]
  if {$text eq "" || [string index $text 0] eq "#" || [string match instance,* $text]} continue
  lassign [split $text ,] name offset
  set inst [$block findInst $name]
  if {$inst eq "NULL" || $offset >= 0.0} {
    error "cts: offset of '$name' is not an early offset on an instance"
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK clk rclk wclk}} {
      lappend pins $iterm
    }
  }
  set net [[lindex $pins 0] getNet]
  set moved $pins
  if {[dict exists $macro_leaves $name]} {
    set moved {}
    foreach leaf [dict get $macro_leaves $name] {
      lappend moved [[driver_of $leaf] findITerm A]
    }
    set net [parent_net $net]
  }
  set target [expr {[clock_arrival $net] + $offset}]
  set best $net
  for {set above [parent_net $net]} {$above ne "" && [ungated_root $above] ne ""} {set above [parent_net $above]} {
    if {abs([clock_arrival $above] - $target) < abs([clock_arrival $best] - $target)} {
      set best $above
    }
  }
  foreach iterm $moved {
    $iterm connect $best
  }
  puts $offset_report [format "%-48s %8.1f ps  %-32s %8.1f ps" $name $offset [$best getName] \
    [expr {[clock_arrival $best] - [clock_arrival $net]}]]
}
close $offsets
close $offset_report
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Legalisation of the tree
# ------------------------------------------------------------------------------
# Branch and macro buffers go in at the centre of their loads and are
# legalized before repair. Legalized only after repair, they left FF hold at
# -8.6 ps on a scan path that repair had closed (run 013).
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Repair at both corners
# ------------------------------------------------------------------------------
# Gate clones take their SE pins from the original gate's test net, which
# adds loads beyond the fanout bound; electrical repair frees the test nets
# again to split them.
repair_design_with_test_nets -slew_margin 10 -cap_margin 10
# Setup lost 26 ps (run 010) and 34 ps (run 012) from this stage's
# estimate to the global routes, and the extraction of the routed layout
# then read within 1 ps of the global routes. The margin covers that step.
repair_timing -setup -setup_margin 35 -repair_tns 100
repair_hold -hold_margin 10 -max_buffer_percent 20

detailed_placement
check_placement -verbose
global_connect

write_db $build/4_cts.odb

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
estimate_parasitics -placement
report_clock_skew -setup > $build/reports/4_cts_skew.rpt
report_clock_skew -hold >> $build/reports/4_cts_skew.rpt
report_clock_latency >> $build/reports/4_cts_skew.rpt
source $::env(FLOW_SCRIPTS)/reports.tcl
