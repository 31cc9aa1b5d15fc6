# ==============================================================================
# cts.tcl : clock trees, SRAM clock pins and post-tree repair
# ==============================================================================

source $::env(FLOW_SCRIPTS)/setup.tcl

set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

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
# Trees
# ------------------------------------------------------------------------------
# LVT buffers throughout, since an RVT tree at this size needs 360 ps or
# more against the 350 ps limit. The platform estimates clock wires at
# 51 ohm/um, where the M5 that carries them has 19.
set_wire_rc -clock -layer M5
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -apply_ndr none

# ------------------------------------------------------------------------------
# SRAM clock pins onto the register tree
# ------------------------------------------------------------------------------
# Each pin joins the leaf net whose driver is nearest, so the macro is
# clocked with the registers around it. Scheduled offsets come later from
# path reports and move pins to higher nets.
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

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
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
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set leaves [leaf_nets]
set report [open $build/reports/sram_clocks.rpt w]
foreach entry $macro_clocks {
  lassign $entry iterm old_net
  set port [ungated_root $old_net]
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 1e30
  foreach net $leaves {
    if {[ungated_root $net] ne $port} continue
    set driver [driver_of $net]
    lassign [$driver getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no leaf net of $port for [[$iterm getInst] getName]"
  }
  $iterm connect $best
  puts $report [format "%-48s %-5s %-24s %8.1f um" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}
close $report

# ------------------------------------------------------------------------------
# Constraints against the built tree
# ------------------------------------------------------------------------------
# Port budgets count from the mean arrival at the registers, which only the
# built tree gives, so the SDC is read again with the tree marked built.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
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

write_db $build/4_cts.odb

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
estimate_parasitics -placement
report_clock_skew -setup > $build/reports/4_cts_skew.rpt
report_clock_skew -hold >> $build/reports/4_cts_skew.rpt
report_clock_latency >> $build/reports/4_cts_skew.rpt
source $::env(FLOW_SCRIPTS)/reports.tcl
