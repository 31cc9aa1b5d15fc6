# ==============================================================================
# 011_tree_trials.tcl : tree stage of the run 011 trials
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
puts $gate_report [format "%d gates, %d split, %d clones" [llength $gates] $split_count $clone_count]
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
# Gate tree dummy loads
# ------------------------------------------------------------------------------
# The tree builder evens out its leaves with dummy loads of up to a
# CKINVDCx20. On the gate tree they sat on leaves that were already the
# slowest, so they are removed there. The register tree keeps its own.
set dummy_count 0
foreach inst [$block getInsts] {
  if {![string match clkload* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set driver [driver_of [$iterm getNet]]
    if {$driver ne "" && [regexp {^clkbuf_.*_clk_core$} [$driver getName]]} {
      odb::dbInst_destroy $inst
      incr dummy_count
      break
    }
  }
}
puts "cts: $dummy_count dummy loads removed from the gate tree"

# ------------------------------------------------------------------------------
# Core clock trunk
# ------------------------------------------------------------------------------
# The port's driving cell (BUFx4) drove 88 um of trunk to both roots at the
# core centre, 52 ps with 94 ps of slew, which cost the roots another 12 ps.
# The register tree's top buffer has a single load, so it is placed at the
# port and drives both roots.
set port_net      [[$block findBTerm clk_core] getNet]
set gate_root     [$block findInst clkbuf_0_clk_core]
set register_root ""
foreach iterm [$port_net getITerms] {
  if {[string match clkbuf_regs_* [[$iterm getInst] getName]]} {
    set register_root [$iterm getInst]
  }
}
if {$register_root eq "" || $gate_root eq "NULL"} {
  error "cts: clk_core roots not found"
}

set port_box [[$block findBTerm clk_core] getBBox]
set core_box [$block getCoreArea]
set master   [$register_root getMaster]
set x [expr {([$port_box xMin] + [$port_box xMax]) / 2 - [$master getWidth] / 2}]
set y [expr {([$port_box yMin] + [$port_box yMax]) / 2 - [$master getHeight] / 2}]
set x [expr {max([$core_box xMin], min($x, [$core_box xMax] - [$master getWidth]))}]
set y [expr {max([$core_box yMin], min($y, [$core_box yMax] - [$master getHeight]))}]
$register_root setLocation $x $y
$register_root setPlacementStatus PLACED
[$gate_root findITerm A] connect [[$register_root findITerm Y] getNet]

# ------------------------------------------------------------------------------
# Gate tree levels
# ------------------------------------------------------------------------------
# The tree builder puts a buffer at every branch point. Levels 1 to 3 drive
# two branches of 12 to 14 fF each and take 35 ps, most of it the BUFx24's
# own delay. Levels 1 and 3 of the gate tree are removed and their branches
# hung on the level above. The gated registers have a gate after their leaf,
# so this brings them closer to the ungated ones.
proc branch_buffers {net} {
  set buffers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^clkbuf_[0-9]+_} [$inst getName]]} {
      lappend buffers $inst
    }
  }
  return $buffers
}

proc remove_buffer {buffer} {
  set input  [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $buffer} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm connect $input
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

set removed 0
set level   0
set current [list $gate_root]
while {[llength $current]} {
  set next {}
  foreach buffer $current {
    lappend next {*}[branch_buffers [[$buffer findITerm Y] getNet]]
  }
  incr level
  if {$level in {1 3}} {
    set kept {}
    foreach buffer $next {
      lappend kept {*}[branch_buffers [[$buffer findITerm Y] getNet]]
      remove_buffer $buffer
      incr removed
    }
    set next $kept
    incr level
  }
  set current $next
}
puts "cts: $removed branch buffers removed from the gate tree"

# ------------------------------------------------------------------------------
# Lowest branches
# ------------------------------------------------------------------------------
# The tree builder places branch points on a grid and moves those that fall
# on an SRAM to its edge. The lowest branch in the south west sat on top of
# the frame banks, 24 to 84 um from its leaves, and the leaf for the tag
# array gates switched 124 ps after it. Each lowest branch buffer of both core
# trees is moved to the centre of its loads. The levels above stay where
# they were built, since moving them too lengthened the top nets by more
# than it saved.
proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc place_at_center {inst points} {
  set xs {}
  set ys {}
  foreach point $points {
    lappend xs [lindex $point 1]
    lappend ys [lindex $point 2]
  }
  set master [$inst getMaster]
  $inst setLocation \
    [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 - [$master getWidth] / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2 - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

proc lowest_branch {inst} {
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match clkbuf_leaf_* [[$iterm getInst] getName]]} {
      return 1
    }
  }
  return 0
}

set moved 0
foreach inst [$block getInsts] {
  if {![regexp {^clkbuf_[0-9]+_.*clk_core(_regs)?$} [$inst getName]] || ![lowest_branch $inst]} continue
  set points {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend points [list $iterm {*}[center_of [$iterm getInst]]]
    }
  }
  place_at_center $inst $points
  incr moved
}
puts "cts: $moved lowest branch buffers placed at the centre of their loads"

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
# Heavy branch nets
# ------------------------------------------------------------------------------
# The lowest branch in the south west drove twelve leaves, 67 fF in 83 ps,
# where most lowest branches take 40 to 50 ps. A net whose stage, from its
# driver's input to its loads, takes longer than the limit is halved at the
# median of its longer side, and each half gets a driver at its centre on
# the same parent net, so every path keeps its number of stages. Each new
# driver also loads the parent, so the limits split only the worst nets.
set leaf_limit   70.0
set branch_limit 60.0

proc pin_arrival {iterm} {
  set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [get_property $pin arrival_max_rise]
}

proc stage_delay {net} {
  set start  [pin_arrival [[driver_of $net] findITerm A]]
  set latest $start
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set latest [expr {max($latest, [pin_arrival $iterm])}]
    }
  }
  return [expr {$latest - $start}]
}

set split_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set split_index  0
set split_report [open $build/reports/heavy_nets.rpt w]

proc split_net {net} {
  global block split_master split_index split_report
  set driver [driver_of $net]
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend points [list $iterm {*}[center_of [$iterm getInst]]]
    }
  }
  if {[llength $points] < 2} {
    return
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
  set sorted [lsort -integer -index $axis $points]
  set half   [expr {[llength $sorted] / 2}]
  set kept   [lrange $sorted 0 [expr {$half - 1}]]
  set moved  [lrange $sorted $half end]

  set before [stage_delay $net]
  set buffer [odb::dbInst_create $block $split_master clkbuf_split_$split_index]
  set branch [odb::dbNet_create $block clknet_split_$split_index]
  incr split_index
  $branch setSigType CLOCK
  [$buffer findITerm A] connect [[$driver findITerm A] getNet]
  [$buffer findITerm Y] connect $branch
  foreach point $moved {
    [lindex $point 0] connect $branch
  }
  place_at_center $driver $kept
  place_at_center $buffer $moved
  puts $split_report [format "%-34s %3d loads %6.1f ps  %-20s %3d loads" [$driver getName] \
    [llength $kept] $before [$buffer getName] [llength $moved]]
}

# Gate leaves go first, since their new drivers load the branches above.
set gate_leaves {}
set lowest_nets {}
foreach net [$block getNets] {
  set driver [driver_of $net]
  if {$driver eq ""} continue
  if {[regexp {^clkbuf_leaf_[0-9]+_clk_core$} [$driver getName]]} {
    lappend gate_leaves $net
  } elseif {[regexp {^clkbuf_[0-9]+_.*clk_core(_regs)?$} [$driver getName]] && [lowest_branch $driver]} {
    lappend lowest_nets $net
  }
}

foreach {nets limit} [list $gate_leaves $leaf_limit $lowest_nets $branch_limit] {
  set heavy {}
  foreach net $nets {
    if {[stage_delay $net] > $limit} {
      lappend heavy $net
    }
  }
  foreach net $heavy {
    split_net $net
  }
  estimate_parasitics -placement
}
close $split_report
puts "cts: $split_index drivers added to heavy branch nets"

# ------------------------------------------------------------------------------
# Late branches
# ------------------------------------------------------------------------------
# Branches into the pocket west of the frame banks hang on branch points
# above the banks, up to 80 um away, so their registers come last. Each lowest
# branch buffer that reaches the latest registers is tried on every ancestor
# net in turn and kept where the spread of the whole domain is least, since
# a move also loads the new parent and delays the other branches on it. The
# domain is read at the gate outputs and at the register leaf outputs.
set late_margin 20.0
set late_limit  12

set domain_pins {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set clocks [get_property [get_pins $name/CLK] clocks]
    if {[llength $clocks] && [get_name [lindex $clocks 0]] eq "clk_core"} {
      lappend domain_pins [get_pins $name/GCLK]
    }
  } elseif {[regexp {^clkbuf_leaf_[0-9]+_clk_core_regs$} $name]} {
    lappend domain_pins [get_pins $name/Y]
  }
}

proc domain_range {} {
  set low  1e30
  set high -1e30
  foreach pin $::domain_pins {
    set arrival [get_property $pin arrival_max_rise]
    set low  [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
  }
  return [list $low $high]
}

proc branch_latest {buffer} {
  set latest -1e30
  set nets [list [[$buffer findITerm Y] getNet]]
  while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set name [$inst getName]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        set pin [get_pins $name/GCLK]
      } elseif {[regexp {^clkbuf_leaf_[0-9]+_clk_core_regs$} $name]} {
        set pin [get_pins $name/Y]
      } else {
        if {[string match clkbuf_leaf_* $name]} {
          lappend nets [[$inst findITerm Y] getNet]
        }
        continue
      }
      set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
  }
  return $latest
}

estimate_parasitics -placement
lassign [domain_range] low high
set late {}
foreach inst [$block getInsts] {
  if {![regexp {^clkbuf_([0-9]+_.*clk_core(_regs)?|split_[0-9]+)$} [$inst getName]] || ![lowest_branch $inst]} continue
  set latest [branch_latest $inst]
  if {$latest > $high - $late_margin} {
    lappend late [list $inst $latest]
  }
}
set late [lrange [lsort -real -decreasing -index 1 $late] 0 [expr {$late_limit - 1}]]

set late_report [open $build/reports/late_branches.rpt w]
foreach entry $late {
  lassign $entry buffer latest
  set input  [$buffer findITerm A]
  set parent [$input getNet]
  lassign [domain_range] low high
  set before      [expr {$high - $low}]
  set best        $parent
  set best_spread $before
  for {set above [parent_net $parent]} {$above ne "" && [llength [$above getBTerms]] == 0} {set above [parent_net $above]} {
    $input connect $above
    estimate_parasitics -placement
    lassign [domain_range] low high
    if {$high - $low < $best_spread - 0.5} {
      set best        $above
      set best_spread [expr {$high - $low}]
    }
  }
  $input connect $best
  estimate_parasitics -placement
  puts $late_report [format "%-28s %-34s %7.1f ps, domain spread %6.1f -> %6.1f ps" \
    [$buffer getName] [$best getName] $latest $before $best_spread]
}
close $late_report

# ------------------------------------------------------------------------------
# Scheduled offsets
# ------------------------------------------------------------------------------
# Each listed instance is hung higher in its tree, on the ancestor net whose
# arrival comes nearest to its own latency plus the offset. Only early
# offsets are built here. A macro moves with its own leaf buffer.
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
# Repair at both corners
# ------------------------------------------------------------------------------
# Hold repair may use the HB delay cells, which give about 2.4 times the
# delay per area of BUFx2; the platform's bar on *xp* cells is lifted for
# them alone.
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 10 -max_buffer_percent 20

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
