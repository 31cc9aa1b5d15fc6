# ==============================================================================
# offset_table.tcl : generates the scheduled clock offset hand-off table
# ==============================================================================

proc give_up {message} {
  puts "offset_table: cannot measure: $message"
  exit 2
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set step    [setting STEP ""]
set offsets [setting OFFSETS constraints/clock_offsets.csv]
set out     [setting OUT build/checks/offsets]
set modes   {func scan}
set corners {ss ff}

# ------------------------------------------------------------------------------
# Scheduled offsets
# ------------------------------------------------------------------------------
if {![file readable $offsets]} {
  give_up "cannot read '$offsets' (run from the project root)"
}
set handle [open $offsets]
set lines  [split [read $handle] "\n"]
close $handle

set header_seen 0
set scheduled {}
set number 0
foreach line $lines {
  incr number
  set text [string trim $line]
  if {$text eq "" || [string index $text 0] eq "#"} continue
  if {!$header_seen} {
    if {$text ne "instance,offset_ps,reason"} {
      give_up "$offsets:$number: expected the header instance,offset_ps,reason"
    }
    set header_seen 1
    continue
  }
  set fields   [split $text ,]
  set instance [string trim [lindex $fields 0]]
  set offset   [string trim [lindex $fields 1]]
  set reason   [string trim [join [lrange $fields 2 end] ,]]
  if {[llength $fields] < 3 || $instance eq "" || $reason eq "" || ![string is double -strict $offset]} {
    give_up "$offsets:$number: cannot read '$text'"
  }
  lappend scheduled [list $instance $offset $reason]
}
if {!$header_seen} {
  give_up "$offsets has no header line"
}
file mkdir $out

# ==============================================================================
# Slack of one mode at one corner
# ==============================================================================
if {$step eq "measure"} {
  set odb    [setting ODB ""]
  set spef   [setting SPEF ""]
  set mode   [setting MODE ""]
  set corner [setting CORNER ""]
  if {$mode ni $modes || $corner ni $corners} {
    give_up "set MODE to one of $modes and CORNER to one of $corners"
  }
  set sdc constraints/acf_bridge_$mode.sdc
  foreach file [list $odb $spef $sdc] {
    if {$file eq "" || ![file readable $file]} {
      give_up "cannot read '$file' (set ODB and SPEF)"
    }
  }

  # Libraries of the corner
  set tag  [string toupper $corner]
  set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach vt {LVT RVT SLVT} {
    foreach group {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SIMPLE_211120.lib.gz SEQ_220123.lib} {
      lassign [split $group _] kind version
      read_liberty $nldm/asap7sc7p5t_${kind}_${vt}_${tag}_nldm_$version
    }
  }
  foreach macro {fakeram_256x128 fakeregfile_64x64 fakeram7_64x28 fakeregfile_32x46} {
    read_liberty $nldm/$macro.lib
  }

  # Design, parasitics and constraints
  if {[catch {read_db $odb} message]} {
    give_up "read_db $odb: $message"
  }

  # Every listed instance is looked up before the parasitics are read.
  foreach entry $scheduled {
    set instance [lindex $entry 0]
    if {[llength [get_cells -quiet $instance]] != 1} {
      give_up "no instance $instance in $odb"
    }
  }

  if {[catch {read_spef $spef} message]} {
    give_up "read_spef $spef: $message"
  }
  # The port budgets take their reference registers from the built tree.
  set ::clock_tree_built 1
  if {[catch {read_sdc $sdc} message]} {
    give_up "read_sdc $sdc: $message"
  }
  set_propagated_clock [all_clocks]

  # Worst slack through the clock pin. Data pins end the paths that the
  # instance captures and output pins carry those that it launches.
  proc worst_slack {pins property} {
    set worst ""
    foreach pin $pins {
      set slack [get_property $pin $property]
      if {![string is double -strict $slack] || abs($slack) > 1e20} continue
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    return $worst
  }

  set part [open $out/slack_${mode}_$corner.csv w]
  puts $part "instance,clock,arrival_ps,mean_ps,setup_ps,hold_ps"
  foreach entry $scheduled {
    set instance [lindex $entry 0]
    set cell [get_cells $instance]
    set clock_pin ""
    set data_pins {}
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin is_register_clock]} {
        set clock_pin $pin
      } elseif {[get_property $pin direction] in {input output}} {
        lappend data_pins $pin
      }
    }
    if {$clock_pin eq ""} {
      give_up "$instance has no register clock pin in mode $mode"
    }
    set clocks [get_property $clock_pin clocks]
    if {[llength $clocks] != 1} {
      give_up "$instance is clocked by [llength $clocks] clocks in mode $mode"
    }
    set clock [get_property [lindex $clocks 0] name]
    set late    [get_property $clock_pin arrival_max_rise]
    set early   [get_property $clock_pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e20} {
      give_up "no clock arrival at [get_full_name $clock_pin] in mode $mode at $corner"
    }
    set arrival [expr {($late + $early) / 2.0}]
    set mean    [mean_clock_arrival $clock]
    set setup [worst_slack $data_pins slack_max]
    set hold  [worst_slack $data_pins slack_min]
    if {$setup eq "" || $hold eq ""} {
      give_up "no setup or hold slack through $instance in mode $mode at $corner"
    }
    puts $part [format "%s,%s,%.1f,%.1f,%.1f,%.1f" $instance $clock $arrival $mean $setup $hold]
    puts [format "%-48s %-5s %-3s setup %7.1f ps  hold %7.1f ps" $instance $mode $corner $setup $hold]
  }
  close $part
  exit 0
}

# ==============================================================================
# Table from the four parts
# ==============================================================================
if {$step ne "table"} {
  give_up "set STEP to measure or table"
}

set measured [dict create]
foreach mode $modes {
  foreach corner $corners {
    set file $out/slack_${mode}_$corner.csv
    if {![file readable $file]} {
      give_up "no slack of mode $mode at $corner ($file)"
    }
    set handle [open $file]
    gets $handle
    while {[gets $handle line] >= 0} {
      lassign [split $line ,] instance clock arrival mean setup hold
      foreach value [list $arrival $mean $setup $hold] {
        if {![string is double -strict $value]} {
          give_up "$file: cannot read '$line'"
        }
      }
      dict set measured $instance $mode $corner [list $clock $arrival $mean $setup $hold]
    }
    close $handle
  }
}

set csv  [open $out/clock_offset_table.csv w]
set text [open $out/clock_offset_table.rpt w]
set columns {}
foreach mode $modes {
  foreach corner $corners {
    lappend columns ${mode}_${corner}_setup_ps ${mode}_${corner}_hold_ps
  }
}
puts $csv "instance,clock,offset_ps,built_ss_ps,built_ff_ps,[join $columns ,],reason"

puts $text "Scheduled clock offsets, slack of the paths that each serves (ps)"
puts $text "offsets  $offsets"
puts $text "built    mean clock arrival at the instance less the mean over its domain's registers, mode func"
puts $text ""
set heading [format "%-44s %-8s %7s %7s %7s" instance clock offset "built" "built"]
set units   [format "%-44s %-8s %7s %7s %7s" "" "" "listed" ss ff]
foreach mode $modes {
  foreach corner $corners {
    append heading [format " %15s" "$mode $corner"]
    append units   [format " %7s %7s" setup hold]
  }
}
puts $text $heading
puts $text $units

foreach entry $scheduled {
  lassign $entry instance offset reason
  if {![dict exists $measured $instance]} {
    give_up "$instance has no measured slack"
  }
  set row [list]
  set line ""
  foreach mode $modes {
    foreach corner $corners {
      if {![dict exists $measured $instance $mode $corner]} {
        give_up "$instance has no slack in mode $mode at $corner"
      }
      lassign [dict get $measured $instance $mode $corner] clock arrival mean setup hold
      lappend row $setup $hold
      append line [format " %7.1f %7.1f" $setup $hold]
    }
  }
  set built {}
  foreach corner $corners {
    lassign [dict get $measured $instance func $corner] clock arrival mean
    lappend built [format "%.1f" [expr {$arrival - $mean}]]
  }
  puts $csv "$instance,$clock,$offset,[join $built ,],[join $row ,],\"$reason\""
  puts $text [format "%-44s %-8s %7.1f %7s %7s%s" $instance $clock $offset {*}$built $line]
  puts $text "  reason: $reason"
}
close $csv
close $text

set handle [open $out/clock_offset_table.rpt]
puts -nonewline [read $handle]
close $handle
puts "written $out/clock_offset_table.csv, $out/clock_offset_table.rpt"
exit 0
