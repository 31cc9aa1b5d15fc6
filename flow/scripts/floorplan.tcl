# ==============================================================================
# floorplan.tcl : outline, macros, pins, blockages and taps
# ==============================================================================

source $::env(FLOW_SCRIPTS)/setup.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ------------------------------------------------------------------------------
# Measured area
# ------------------------------------------------------------------------------
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
# The outline is frozen with the RTL and taken as given, so that a repair
# or an RTL change cannot move it. It was sized once from the netlist of
# run 012: standard cells and macros at 56% of a 3:2 core, long side
# east-west, rounded to the steps below.
#
# The SRAM pins are 24 nm squares on the M4 track pitch (48 nm) counted from
# the macro's origin, so a macro must stand on that pitch. The core height
# is a whole number of 2.16 um (8 rows, 45 M4 tracks), which keeps the
# macros that are flush with the north edge on it, and its width a whole
# number of sites.
set row_height  0.270
set site_width  0.054
set margin      2.160
set m4_pitch    0.048
set core_step   2.160
set core_height [expr {80 * $core_step}]
set core_width  [expr {4801 * $site_width}]
set core_area   [expr {$core_width * $core_height}]
set core_left   $margin
set core_bottom $margin
set core_right  [expr {$margin + $core_width}]
set core_top    [expr {$margin + $core_height}]
puts [format "floorplan: frozen core %.3f x %.3f um, starting utilization %.1f%%" \
  $core_width $core_height [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 [expr {$core_right + $margin}] [expr {$core_top + $margin}]] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform/openRoad/make_tracks.tcl

# ------------------------------------------------------------------------------
# Band widths
# ------------------------------------------------------------------------------
# The mapper leaves gates without unit names, so each group's share of the
# cell area is taken from its named registers. A group that matches nothing
# falls back to its planned share of cells.
set groups {
  receive  {(^|\.)u_rx_}                                 0.15
  egress   {(^|\.)u_(egress|unpack)}                     0.52
  transmit {(^|\.)u_(tx_packer|tx_stream|tx_ingress)}    0.14
}
set register_area [dict create]
set named_area    0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match SDFH* [$master getName]]} continue
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set named_area [expr {$named_area + $area}]
  foreach {group pattern planned} $groups {
    if {[regexp $pattern [$inst getName]]} {
      if {![dict exists $register_area $group]} {
        dict set register_area $group 0.0
      }
      dict set register_area $group [expr {[dict get $register_area $group] + $area}]
    }
  }
}

set cell_density [expr {$cell_area / ($core_area - $macro_area)}]
set share        [dict create]
foreach {group pattern planned} $groups {
  if {[dict exists $register_area $group]} {
    dict set share $group [expr {[dict get $register_area $group] / $named_area}]
  } else {
    dict set share $group $planned
  }
}

# The receive logic sits west of the bank row over the full core height.
set west_width [expr {[dict get $share receive] * $cell_area / ($core_height * $cell_density)}]

# ------------------------------------------------------------------------------
# Macro lookup
# ------------------------------------------------------------------------------
# Macros are found by master and by the wrapper instance that ends their
# name, since the units that hold the wrappers may still be renamed.
proc find_macro {master wrapper} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    if {[regexp "(^|\[./\])${wrapper}\[./\]\[^./\]+\$" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] instances of $master end in $wrapper"
  }
  return [lindex $found 0]
}

# Three macros off the M4 pitch left their pins without a path for the
# detailed router (DRT-0255, run 008), so each is raised onto it.
proc place {inst x y orientation} {
  set y [expr {ceil($y / $::m4_pitch - 1e-6) * $::m4_pitch}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

proc size_of {inst} {
  set master [$inst getMaster]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

set bank [list]
foreach index {0 1 2 3} {
  lappend bank [find_macro fakeram_256x128 u_rx_bank$index]
}
set rx_id_mem    [find_macro fakeregfile_64x64 u_rx_id_mem]
set rx_seq_mem   [find_macro fakeram7_64x28    u_rx_seq_mem]
set heap_mem     [find_macro fakeregfile_64x64 u_heap_mem]
set tx_asm_mem   [find_macro fakeram_256x128   u_tx_asm_mem]
set tx_state_mem [find_macro fakeregfile_32x46 u_tx_state_mem]

lassign [size_of [lindex $bank 0]] bank_width bank_height
lassign [size_of $rx_id_mem]       id_width id_height
lassign [size_of $rx_seq_mem]      seq_width seq_height
lassign [size_of $heap_mem]        heap_width heap_height
lassign [size_of $tx_state_mem]    state_width state_height

# ------------------------------------------------------------------------------
# Bank channels
# ------------------------------------------------------------------------------
# A facing pair brings 2 x 267 signal pins into its channel. They leave on
# the vertical layers M3, M5 and M7 (27.8, 20.8 and 15.6 tracks a micron),
# of which half are taken as free beside cells, straps and pin access:
# 534 / (0.5 x 64.2) = 16.6 um, so the channel is 17.28 um, 320 sites.
set bank_pins     267
set vertical_rate [expr {1.0 / 0.036 + 1.0 / 0.048 + 1.0 / 0.064}]
set channel       [expr {2 * $bank_pins / (0.5 * $vertical_rate)}]
set channel       [expr {max(17.0, ceil($channel / $site_width) * $site_width)}]
set channel       [expr {ceil($channel / (16 * $site_width)) * 16 * $site_width}]

# ------------------------------------------------------------------------------
# Macro placement
# ------------------------------------------------------------------------------
# The stream memories stand in a column west of bank 0, pins west toward the
# parser and tag array, so the bank row starts one column and one receive
# band from the west edge.
set row_left  [expr {$core_left + ceil(($west_width + $seq_width) / $site_width) * $site_width}]
set row_right [expr {$row_left + 4 * $bank_width + 2 * $channel}]

# Frame banks on the south edge in facing pairs (MY, channel, R0), the
# backs of banks 1 and 2 abutting.
place [lindex $bank 0] $row_left                                          $core_bottom MY
place [lindex $bank 1] [expr {$row_left + $bank_width + $channel}]        $core_bottom R0
place [lindex $bank 2] [expr {$row_left + 2 * $bank_width + $channel}]    $core_bottom MY
place [lindex $bank 3] [expr {$row_left + 3 * $bank_width + 2 * $channel}] $core_bottom R0

# Stream ID and sequence memories flush with bank 0 and the south edge.
place $rx_id_mem  [expr {$row_left - $id_width}]  $core_bottom R0
place $rx_seq_mem [expr {$row_left - $seq_width}] [expr {$core_bottom + $id_height}] R0

# Heap memory on bank 3, pins west toward heap_ctrl and the release engine
# above the middle of the row, so the sift loop stays on its pin edge.
place $heap_mem [expr {$row_right - $heap_width}] [expr {$core_bottom + $bank_height}] R0

# Transmit assembly in the north-east corner, flush with the north and east
# edges, pins west toward the packer, stream table and ingress buffer. The
# stream state memory hangs below it on the east edge, pins west. East of
# the bank row, the assembly closed a column of macros from the south edge
# to the north edge between the stream table and the packer, and the
# table's ID, transit and timeout outputs (3,900 bits) crossed it on M6
# alone (run 023: 6,614 edges overflowed at global route).
lassign [size_of $tx_asm_mem] asm_width asm_height
set tx_top  [expr {$core_top - $asm_height}]
set tx_left [expr {$core_right - $asm_width}]
place $tx_asm_mem   $tx_left                             $tx_top                          R0
place $tx_state_mem [expr {$core_right - $state_width}] [expr {$tx_top - $state_height}] R0

if {$tx_left - $row_right < 2.0 * $bank_width} {
  error "floorplan: the transmit assembly at $tx_left um leaves under two bank widths east of the bank row at $row_right um"
}

# ------------------------------------------------------------------------------
# Channel mouths
# ------------------------------------------------------------------------------
# Soft blockages keep global placement out of the open north end of each
# channel, where the pin wiring turns upward.
set mouth_depth 10.8
set bank_top    [expr {$core_bottom + $bank_height}]
foreach left [list [expr {$row_left + $bank_width}] [expr {$row_left + 3 * $bank_width + $channel}]] {
  create_blockage -soft -region [list $left [expr {$bank_top - $mouth_depth}] [expr {$left + $channel}] [expr {$bank_top + 0.5 * $mouth_depth}]]
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
# Receive ports on the south half of the west edge, transmit ports on the
# north half, each beside its FIFO. Hub messages take the east edge below
# the stream state memory, egress to the south beside the egress queues,
# and AHB and gPTP time share the north edge. The core clock and reset sit at
# the middle of the south edge, the test ports east of the bank row.
set die_top   [expr {$core_top + $margin}]
set die_right [expr {$core_right + $margin}]
set middle_y  [expr {0.5 * $die_top}]
set middle_x  [expr {0.5 * $die_right}]

proc ports {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

set_io_pin_constraint -region left:0-$middle_y \
  -pin_names [ports {rx0_* rx1_* clk_rx0 clk_rx1 rst_rx0_n rst_rx1_n}]
set_io_pin_constraint -region left:$middle_y-$die_top \
  -pin_names [ports {tx0_* tx1_* clk_tx rst_tx_n}]
set hub_top [expr {$tx_top - $state_height}]
set hub_split [expr {0.5 * $hub_top}]
set_io_pin_constraint -region right:0-$hub_split        -pin_names [ports {msg_out_*}]
set_io_pin_constraint -region right:$hub_split-$hub_top -pin_names [ports {msg_in_*}]
set_io_pin_constraint -region top:0-$middle_x     -pin_names [ports {ahb_* clk_ahb rst_ahb_n}]
set_io_pin_constraint -region top:$middle_x-$die_right -pin_names [ports {gptp_time*}]
set_io_pin_constraint -region bottom:[expr {$middle_x - 8.0}]-[expr {$middle_x + 8.0}] \
  -pin_names [ports {clk_core rst_core_n}]
set_io_pin_constraint -region bottom:[expr {$row_right + $bank_width}]-$die_right \
  -pin_names [ports {scan_* test_mode}]

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2.0 -min_distance 2 -min_distance_in_tracks

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------
# Rows stop 1.08 um short of every macro, which leaves the channels 15.1 um
# of row, above the 14 um below which a row gets no tap.
set halo 1.08
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master  TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# ------------------------------------------------------------------------------
# Tie cells
# ------------------------------------------------------------------------------
# Synthesis leaves one TIEHI for the whole block, which drove the set and
# data pins of the five reset synchronizers across the die with 3.1 ns of
# slew at SS (run 010). Each load gets a tie of its own. The TIELO cells
# stay as they are, because scan stitching replaces those on the scan
# outputs.
repair_tie_fanout -separation 0 [lindex [get_lib_pins */TIEHIx1_ASAP7_75t_L/H] 0]

# repair_tie_fanout puts each new tie on its load's pin, which for an SRAM
# input is over the macro, off the rows and the power grid (the grid's
# connectivity check stopped on them). Global placement places them.
set unplaced_ties 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "TIEHIx1_ASAP7_75t_L" && [$inst isPlaced]} {
    $inst setPlacementStatus NONE
    incr unplaced_ties
  }
}
puts "floorplan: $unplaced_ties tie cells left for global placement"

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
set report [open $build/reports/floorplan.rpt w]
puts $report "Floorplan"
puts $report [format "  %-28s %10.1f um2" "standard cells" $cell_area]
puts $report [format "  %-28s %10.1f um2" "macros" $macro_area]
puts $report [format "  %-28s %10.2f x %.2f um" "core" $core_width $core_height]
puts $report [format "  %-28s %10.1f %%" "utilization" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "  %-28s %10.2f um" "receive band" $west_width]
puts $report [format "  %-28s %10.2f um" "bank channel" $channel]
foreach {group pattern planned} $groups {
  puts $report [format "  %-28s %10.3f" "share $group" [dict get $share $group]]
}
puts $report "Macros"
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts $report [format "  %-44s %-18s %-3s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
close $report

write_db $build/2_2_floorplan.odb
