# ==============================================================================
# eco_route.tcl : legalize and route only what a repair changed
# ==============================================================================

# ------------------------------------------------------------------------------
# Snapshots
# ------------------------------------------------------------------------------
# A cell is known by its footprint: the threshold twins of a cell share
# every pin and obstruction shape, so a threshold swap changes no wire.
proc eco_footprint {inst} {
  regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {} footprint
  return $footprint
}

proc eco_cell_snapshot {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [eco_footprint $inst] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

proc eco_changed_cells {block cells} {
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [eco_footprint $inst] [$inst getLocation] [$inst getOrient]]
    if {![dict exists $cells $name] || [dict get $cells $name] ne $now} {
      lappend changed $inst
    }
  }
  return $changed
}

# A net's pins, with the cell and place of each
proc eco_net_snapshot {block} {
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
        [eco_footprint $inst] [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}

# A kept wire, by the counts of its entries and shapes
proc eco_wire_snapshot {block} {
  set wires [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    dict set wires [$net getName] [list [$wire length] [$wire count]]
  }
  return $wires
}

# ------------------------------------------------------------------------------
# Legalization of the changed cells
# ------------------------------------------------------------------------------
# Every unchanged cell is locked, so that only new, resized and moved cells
# find their places, and unlocked again afterwards.
proc eco_legalize {block cells} {
  set moving [dict create]
  foreach inst [eco_changed_cells $block $cells] {
    dict set moving [$inst getName] 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# ------------------------------------------------------------------------------
# Nets to route
# ------------------------------------------------------------------------------
# A net is routed again when a pin was added or removed, or a cell on it
# was resized or moved. The nets of the cells beside a changed cell are
# kept: taken up too (27,610 nets), they left the first pass of the router
# at 2.1 million violations against 20,751 without them (run 019).
proc eco_nets_to_route {block nets_before} {
  set route {}
  set nets_now [eco_net_snapshot $block]
  dict for {name pins} $nets_now {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
      lappend route $name
    }
  }
  puts "eco route: [llength $route] nets to route"
  return $route
}

# Cells that lie within reach of any of the given cells, the cells included
proc eco_neighbour_cells {block insts reach_x reach_y} {
  set bin 5000
  set grid [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set key "[expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}]"
    dict lappend grid $key $inst
  }
  set found [dict create]
  foreach inst $insts {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $reach_x}]
    set x1 [expr {[$box xMax] + $reach_x}]
    set y0 [expr {[$box yMin] - $reach_y}]
    set y1 [expr {[$box yMax] + $reach_y}]
    for {set bx [expr {$x0 / $bin - 1}]} {$bx <= $x1 / $bin} {incr bx} {
      for {set by [expr {$y0 / $bin - 1}]} {$by <= $y1 / $bin} {incr by} {
        if {![dict exists $grid "$bx,$by"]} continue
        foreach other [dict get $grid "$bx,$by"] {
          set other_box [$other getBBox]
          if {[$other_box xMax] < $x0 || [$other_box xMin] > $x1} continue
          if {[$other_box yMax] < $y0 || [$other_box yMin] > $y1} continue
          dict set found [$other getName] $other
        }
      }
    }
  }
  return [dict values $found]
}

# ------------------------------------------------------------------------------
# Guides
# ------------------------------------------------------------------------------
# The detailed router routes every net that has a guide, and lays new wires
# beside the kept ones of a guided net (run 015: 3.5 million violations).
# So every guide is cleared and only the nets to route get theirs back,
# from the global router's file.
proc eco_guides {block guide_file nets file} {
  set wanted [dict create]
  foreach name $nets {
    dict set wanted $name 1
  }
  set in [open $guide_file]
  set out [open $file w]
  set keep 0
  set count 0
  while {[gets $in line] >= 0} {
    if {$line eq "("} {
      if {$keep} { puts $out $line }
      continue
    }
    if {$line eq ")"} {
      if {$keep} { puts $out $line }
      set keep 0
      continue
    }
    if {[llength $line] == 1} {
      set keep [dict exists $wanted $line]
      if {$keep} {
        puts $out $line
        incr count
      }
      continue
    }
    if {$keep} { puts $out $line }
  }
  close $in
  close $out
  foreach net [$block getNets] {
    $net clearGuides
  }
  read_guides $file
  puts "eco route: guides for $count of [llength $nets] nets"
}

# The global router's guides of every net, as the database holds them after
# the incremental round, in the format that read_guides takes
proc eco_write_guides {block file} {
  set out [open $file w]
  set count 0
  foreach net [$block getNets] {
    set guides [$net getGuides]
    if {$guides eq {}} continue
    puts $out [$net getName]
    puts $out "("
    foreach guide $guides {
      set box [$guide getBox]
      puts $out "[$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$guide getLayer] getName]"
    }
    puts $out ")"
    incr count
  }
  close $out
  puts "eco route: guides of $count nets written"
}

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
# The flow's route after a repair takes up every signal wire and routes the
# block again on the global router's guides, as release 1.0 did. A route
# that keeps the wires it does not change was tried three ways on the
# repair of run 019's routed database (1,719 changed cells) and none
# converged:
#   1. the changed nets and the nets of every cell beside a changed cell
#      (27,610 nets): the router's first pass rose from 1.3 to 2.1 million
#      violations;
#   2. only the nets whose pins changed (3,533 nets): 20,751, then 1,420
#      violations, then DRT-1231 (a pin without an access point) in the
#      third pass, on SE and SI pins of unchanged flip-flops whose nets
#      were kept;
#   3. as 2, and after each such stop the nets of every cell within 2 um
#      and two rows of the named pins taken up as well, five routes in
#      all: each stop named new pins, and the routes that got past them
#      stalled at 2,600 to 5,700 violations (2,630 after twelve passes,
#      988 of them shorts on M2) until the next stop.
# The kept wires block the access points of the pins beside them, which
# the router needs once its later passes take up the nets there.
# FLOW_ECO_KEEP_WIRES = 1 selects the kept-wire route of attempt 3 for
# further trials; it falls back to the full route after FLOW_ECO_ATTEMPTS
# stops (2 unless set).
proc eco_route {block stage nets guide_file} {
  if {[info exists ::env(FLOW_ECO_KEEP_WIRES)] && $::env(FLOW_ECO_KEEP_WIRES) eq "1"} {
    return [eco_route_kept $block $stage $nets $guide_file]
  }
  eco_route_full $block $stage
  return -1
}

# Every signal wire taken up; the guides that the incremental global route
# left in the database are kept
proc eco_route_full {block stage} {
  global build
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "eco route: $destroyed nets to route again"
  add_v1_keepouts $block
  detailed_route -output_drc $build/reports/${stage}_drc.rpt -droute_end_iter 64 -verbose 1
  remove_v1_keepouts $block
}

# The trial route that keeps every wire outside the given nets
proc eco_route_kept {block stage nets guide_file} {
  global build
  set route [dict create]
  foreach name $nets {
    dict set route $name 1
  }

  set attempts 2
  if {[info exists ::env(FLOW_ECO_ATTEMPTS)]} {
    set attempts $::env(FLOW_ECO_ATTEMPTS)
  }
  for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
    foreach name [dict keys $route] {
      set net [$block findNet $name]
      if {$net eq "NULL"} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    set kept [eco_wire_snapshot $block]
    eco_guides $block $guide_file [dict keys $route] $build/${stage}_eco.guide

    add_v1_keepouts $block
    set failed [catch {
      detailed_route -output_drc $build/reports/${stage}_drc.rpt -droute_end_iter 64 -verbose 1
    } message]
    remove_v1_keepouts $block
    if {!$failed} break

    # The error names no pin, so the pins are read from the stage's log
    flush stdout
    set pins {}
    if {[file exists $build/logs/$stage.log]} {
      set handle [open $build/logs/$stage.log]
      set pins [lsort -unique [regexp -all -inline {Pin \S+ does not have access point} [read $handle]]]
      close $handle
    }
    if {$pins eq {}} {
      error "eco route: detailed routing stopped: $message"
    }
    if {$attempt == $attempts} break
    set added 0
    foreach line $pins {
      set pin [lindex [split $line] 1]
      set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        error "eco route: no cell $inst_name for the pin without an access point"
      }
      foreach other [eco_neighbour_cells $block [list $inst] 2000 540] {
        foreach iterm [$other getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net isSpecial]} continue
          if {![dict exists $route [$net getName]]} {
            dict set route [$net getName] 1
            incr added
          }
        }
      }
    }
    puts "eco route: attempt $attempt stopped at [llength $pins] pins without an access point, $added nets around them added"
  }

  if {$failed} {
    puts "eco route: attempt $attempt stopped too, so every signal wire is taken up and the block routed again"
    foreach net [$block getNets] {
      $net clearGuides
    }
    read_guides $guide_file
    eco_route_full $block $stage
    return -1
  }

  # Kept wires must come back as they were
  set moved 0
  dict for {name shape} $kept {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      incr moved
      continue
    }
    if {[list [$wire length] [$wire count]] ne $shape} {
      incr moved
    }
  }
  puts "eco route: [dict size $route] nets routed, [dict size $kept] wires kept, $moved of them changed"
  return [dict size $route]
}

# ------------------------------------------------------------------------------
# Clock port buffers
# ------------------------------------------------------------------------------
# Every clock port drives one BUFx24 at its pin, so that the pin is one cell
# input (slew.tcl gives why). The ECO stage puts them in ahead of its
# route, and the slew stage puts in any that is missing.
set port_buffer BUFx24_ASAP7_75t_L

# The ports that are the source of a clock
proc clock_ports {} {
  set ports [dict create]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[get_ports -quiet [get_full_name $source]] ne ""} {
        dict set ports [get_full_name $source] 1
      }
    }
  }
  return [lsort [dict keys $ports]]
}

# One buffer at a clock port's pin, which takes every load of the port's net
proc buffer_clock_port {port report stage} {
  global block port_buffer
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "$stage: no port $port"
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  set master [[ord::get_db] findMaster $port_buffer]
  if {[llength $loads] == 1 && [[[lindex $loads 0] getInst] getName] eq "clkbuf_port_$port"} {
    puts $report "port $port: already drives clkbuf_port_$port"
    return
  }
  set buffer [odb::dbInst_create $block $master clkbuf_port_$port]
  set buffered [odb::dbNet_create $block ${port}_buffered]
  $buffered setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered

  # At the pin, inside the core area
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {([$box xMin] + [$box xMax]) / 2 - [$master getWidth] / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 - [$master getHeight] / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts $report "port $port: clkbuf_port_$port ($port_buffer) at $x $y takes [llength $loads] loads: [join [lmap iterm $loads {[$iterm getInst] getName}] {, }]"
}
