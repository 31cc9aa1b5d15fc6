# ==============================================================================
# clock_report.tcl : insertion delay, skew and scheduled offsets
# ==============================================================================

set insertion_limit 350.0
set skew_limit      80.0
set offset_limit    150.0
set domains         {clk_core clk_rx0 clk_rx1 clk_tx clk_ahb}

proc give_up {message} {
  puts "clock_report: cannot measure: $message"
  exit 2
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set odb     [setting ODB ""]
set spef    [setting SPEF ""]
set mode    [setting MODE func]
set corner  [setting CORNER SS]
set sdc     [setting SDC constraints/acf_bridge_$mode.sdc]
set offsets [setting OFFSETS constraints/clock_offsets.csv]
set out     [setting OUT build/checks/clock_${mode}_$corner]

if {$mode ni {func scan}} {
  give_up "MODE is '$mode', not func or scan"
}
if {$corner ni {SS FF}} {
  give_up "CORNER is '$corner', not SS or FF"
}

foreach file [list $odb $sdc $offsets] {
  if {$file eq "" || ![file readable $file]} {
    give_up "cannot read '$file' (set ODB, and run from the project root)"
  }
}
if {$spef ne "" && ![file readable $spef]} {
  give_up "cannot read SPEF '$spef'"
}
file mkdir $out

# ------------------------------------------------------------------------------
# Libraries of the corner
# ------------------------------------------------------------------------------
# Standard cells are read first, so that the session keeps their ps and fF.
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SIMPLE_211120.lib.gz SEQ_220123.lib} {
    lassign [split $group _] kind version
    read_liberty $nldm/asap7sc7p5t_${kind}_${vt}_${corner}_nldm_$version
  }
}
foreach macro {fakeram_256x128 fakeregfile_64x64 fakeram7_64x28 fakeregfile_32x46} {
  read_liberty $nldm/$macro.lib
}

# ------------------------------------------------------------------------------
# Design, constraints and parasitics
# ------------------------------------------------------------------------------
if {[catch {read_db $odb} message]} {
  give_up "read_db $odb: $message"
}
# Before the tree is built every latency would read near zero and pass.
set tree_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clkbuf* [$inst getName]]} {
    incr tree_buffers
  }
}
if {$tree_buffers == 0} {
  give_up "no clock tree buffers (clkbuf*) in $odb, not a CTS or routed database"
}

set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  give_up "read_sdc $sdc: $message"
}
set_propagated_clock [all_clocks]

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {$spef ne ""} {
  if {[catch {read_spef $spef} message]} {
    give_up "read_spef $spef: $message"
  }
  set parasitics "extracted ($spef)"
} else {
  # Clock wires are estimated with the M5 resistance that carries them, as
  # in the flow, since the platform default is near three times higher.
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# ------------------------------------------------------------------------------
# Sinks by domain
# ------------------------------------------------------------------------------
# Register and macro clock pins are the sinks. Clock gates belong to the
# tree itself and are left out.
set sink_domain [dict create]
foreach domain $domains {
  if {[llength [get_clocks -quiet $domain]] == 0} {
    give_up "clock $domain is not defined by $sdc"
  }
  set count 0
  foreach pin [all_registers -clock $domain -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $cell]} continue
    dict set sink_domain [get_full_name $pin] $domain
    incr count
  }
  if {$count == 0} {
    give_up "clock $domain reaches no register or macro clock pin"
  }
}

# ------------------------------------------------------------------------------
# Scheduled offsets
# ------------------------------------------------------------------------------
set handle [open $offsets]
set lines  [split [read $handle] "\n"]
close $handle

set header_seen 0
set offset_of [dict create]
set reason_of [dict create]
set problems  {}
set number    0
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
  set fields [split $text ,]
  set instance [string trim [lindex $fields 0]]
  set offset   [string trim [lindex $fields 1]]
  set reason   [string trim [join [lrange $fields 2 end] ,]]
  if {[llength $fields] < 3 || $instance eq "" || $reason eq "" || ![string is double -strict $offset]} {
    give_up "$offsets:$number: cannot read '$text'"
  }
  if {[dict exists $offset_of $instance]} {
    give_up "$offsets:$number: $instance is listed twice"
  }
  if {[llength [get_cells -quiet $instance]] == 0} {
    give_up "$offsets:$number: no instance $instance in the design"
  }
  dict set offset_of $instance $offset
  dict set reason_of $instance $reason
  if {abs($offset) > $offset_limit} {
    lappend problems "offset of $instance is $offset ps, over $offset_limit ps"
  }
}
if {!$header_seen} {
  give_up "$offsets has no header line"
}

# ------------------------------------------------------------------------------
# Slack of the paths each offset serves
# ------------------------------------------------------------------------------
# Slacks are taken with the constraints as read, derates included. Every
# pin but the clock counts, so paths launched and captured are both seen.
proc worst_slack {instance property} {
  set worst ""
  foreach pin [get_pins -of_objects [get_cells $instance]] {
    if {[get_property $pin is_register_clock]} continue
    set slack [get_property $pin $property]
    if {![string is double -strict $slack] || abs($slack) > 1e20} continue
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set setup_of [dict create]
set hold_of  [dict create]
foreach instance [dict keys $offset_of] {
  dict set setup_of $instance [worst_slack $instance slack_max]
  dict set hold_of  $instance [worst_slack $instance slack_min]
  if {[dict get $setup_of $instance] eq ""} {
    lappend problems "offset on $instance serves no timed path"
  }
}

# ------------------------------------------------------------------------------
# Insertion delay and skew
# ------------------------------------------------------------------------------
# Insertion and skew describe the tree, so they are read at the nominal
# corner, without the 5% derates that would widen every spread by a tenth.
unset_timing_derate

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so
# in the scan mode, where test_mode and scan_en both hold the gates' test
# enable at 1, the gated registers read no arrival. Both holds are lifted
# for the latencies alone, which do not depend on them.
if {$mode eq "scan"} {
  unset_case_analysis [get_ports {test_mode scan_en}]
}

set latency_of [dict create]
foreach pin [dict keys $sink_domain] {
  set arrival [get_property [get_pins $pin] arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
    give_up "no clock arrival at $pin"
  }
  dict set latency_of $pin $arrival
}

foreach instance [dict keys $offset_of] {
  set found 0
  foreach pin [dict keys $sink_domain] {
    if {[string equal -length [string length $instance/] $instance/ $pin]} {
      set found 1
    }
  }
  if {!$found} {
    give_up "offset instance $instance has no clock pin in $domains"
  }
}

set rows {}
foreach domain $domains {
  set sinks 0
  set latest ""
  set earliest ""
  set latest_pin ""
  set earliest_pin ""
  set adjusted_max ""
  set adjusted_min ""
  set scheduled 0
  foreach pin [dict keys $sink_domain] {
    if {[dict get $sink_domain $pin] ne $domain} continue
    incr sinks
    set latency [dict get $latency_of $pin]
    set instance [file dirname $pin]
    set offset 0.0
    if {[dict exists $offset_of $instance]} {
      set offset [dict get $offset_of $instance]
      incr scheduled
    }
    set adjusted [expr {$latency - $offset}]
    if {$latest eq "" || $latency > $latest} {
      set latest $latency
      set latest_pin $pin
    }
    if {$earliest eq "" || $latency < $earliest} {
      set earliest $latency
      set earliest_pin $pin
    }
    if {$adjusted_max eq "" || $adjusted > $adjusted_max} {
      set adjusted_max $adjusted
    }
    if {$adjusted_min eq "" || $adjusted < $adjusted_min} {
      set adjusted_min $adjusted
    }
  }
  set skew [expr {$adjusted_max - $adjusted_min}]
  set verdict pass
  if {$latest > $insertion_limit} {
    set verdict fail
    lappend problems [format "%s insertion %.1f ps at %s, over %.0f ps" $domain $latest $latest_pin $insertion_limit]
  }
  if {$skew > $skew_limit} {
    set verdict fail
    lappend problems [format "%s skew %.1f ps apart from offsets, over %.0f ps" $domain $skew $skew_limit]
  }
  lappend rows [list $domain $sinks $scheduled $latest $earliest $skew $verdict $latest_pin $earliest_pin]
}

# ------------------------------------------------------------------------------
# Domain table
# ------------------------------------------------------------------------------
puts "database    $odb"
puts "constraints $sdc, mode $mode, corner $corner"
puts "parasitics  $parasitics"
puts "offsets     $offsets ([dict size $offset_of] listed)"
puts ""
set handle [open $out/clock_domains.csv w]
puts $handle "clock,sinks,offset_sinks,insertion_max_ps,insertion_min_ps,skew_ps,verdict,latest_pin,earliest_pin"
puts [format "%-9s %6s %7s %9s %9s %8s  %s" clock sinks offsets "max ps" "min ps" "skew ps" verdict]
foreach row $rows {
  lassign $row domain sinks scheduled latest earliest skew verdict latest_pin earliest_pin
  puts [format "%-9s %6d %7d %9.1f %9.1f %8.1f  %s" $domain $sinks $scheduled $latest $earliest $skew $verdict]
  puts $handle [format "%s,%d,%d,%.1f,%.1f,%.1f,%s,%s,%s" $domain $sinks $scheduled $latest $earliest $skew $verdict $latest_pin $earliest_pin]
}
close $handle
puts ""
foreach row $rows {
  lassign $row domain sinks scheduled latest earliest skew
  puts [format "FIGURE clock_insertion_ps_%s_%s_%s %.1f" $mode $corner $domain $latest]
  puts [format "FIGURE clock_skew_ps_%s_%s_%s %.1f" $mode $corner $domain $skew]
}

# ------------------------------------------------------------------------------
# Hand-off table
# ------------------------------------------------------------------------------
proc shown {value} {
  if {$value eq ""} {
    return "none"
  }
  return [format "%.1f" $value]
}

set handle [open $out/clock_offsets_handoff.csv w]
puts $handle "instance,clock,offset_ps,latency_ps,setup_slack_ps,hold_slack_ps,reason"
puts ""
puts "Scheduled offsets (slack at $corner with derates)"
puts [format "%-48s %-9s %9s %10s %9s %9s  %s" instance clock "offset" "latency" "setup" "hold" reason]
if {[dict size $offset_of] == 0} {
  puts "  none scheduled"
}
foreach instance [lsort [dict keys $offset_of]] {
  set latency ""
  set clock ""
  foreach pin [dict keys $sink_domain] {
    if {[file dirname $pin] eq $instance} {
      set value [dict get $latency_of $pin]
      if {$latency eq "" || $value > $latency} {
        set latency $value
        set clock [dict get $sink_domain $pin]
      }
    }
  }
  set offset [dict get $offset_of $instance]
  set reason [dict get $reason_of $instance]
  set setup  [shown [dict get $setup_of $instance]]
  set hold   [shown [dict get $hold_of $instance]]
  puts [format "%-48s %-9s %9.1f %10.1f %9s %9s  %s" $instance $clock $offset $latency $setup $hold $reason]
  puts $handle [format "%s,%s,%.1f,%.1f,%s,%s,\"%s\"" $instance $clock $offset $latency $setup $hold $reason]
}
close $handle
puts "written     $out/clock_domains.csv, $out/clock_offsets_handoff.csv"

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
puts ""
if {[llength $problems]} {
  foreach problem $problems {
    puts "clock_report: FAIL $problem"
  }
  exit 1
}
puts "clock_report: PASS"
exit 0
