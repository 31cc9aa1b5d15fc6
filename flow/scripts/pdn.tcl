# ==============================================================================
# pdn.tcl : power grid for cells and macros
# ==============================================================================

source $::env(FLOW_SCRIPTS)/setup.tcl

# ------------------------------------------------------------------------------
# Strap sizing
# ------------------------------------------------------------------------------
# Load: 5 x 3 mW on the 256x128 macros and 4 x 1 mW on the others, and about
# 40 mW of logic (an estimate for 48,000 cells at 900 MHz), so 60 mW or
# 86 mA at the typical 0.70 V. Spread over the logic, that is about
# 2.0 uA/um2 (J). The drop allowed is 3% (21 mV) on each rail, and the grid
# below is sized for under a third of it. Sheet resistance is 0.83 ohm/sq
# on M2, 0.46 on M5, 0.38 on M6; a cut is 11.8 ohm on V5 and 8.2 on V6.
#
#   M1 and M2 rails, 28 ohm/um together, 0.54 uA/um each (J x 0.27 um),
#   fed every 10.8 um from M5:                 0.54 x 28 x 10.8^2 / 8 = 0.2 mV
#   V2 to V4 stack, 46 ohm, 5.8 uA a crossing:                         0.3 mV
#   M5 at 0.12 um (3.9 ohm/um), 10.8 um pitch, fed every 5.4 um:       0.3 mV
#   V5, 117 uA a crossing over about six cuts:                         0.2 mV
#   M6 at 0.288 um (1.3 ohm/um), 5.4 um pitch, fed every 10.8 um:      0.2 mV
#   V6, 117 uA a crossing over 28 cuts at 0.078 um pitch:             0.03 mV
#
# That is about 1 mV (0.2%) for the logic on average. The SRAMs are the harder load:
# the workload gives each about 6 mW, and a 32x46 register file draws that
# over 102 um2, through its eleven M4 rails a net. With the macro straps
# every 2.7 um, M6 every 10.8 um and M7 every 21.6 um, the whole sign-off
# read 7.2% on VDD at u_tx_state_mem (run 010). OpenROAD's static analysis
# of the power-grid database with only the nine macros' workload (run 012)
# read 50.2 mV there with that grid, 28.2 mV with macro straps every
# 1.08 um, 18.7 mV with M7 every 10.8 um as well, and 12.4 mV with M6
# every 5.4 um on top, which this grid takes. That leaves 8 mV of the 21
# for the logic around the macro. M6 then takes 11% of its tracks and M7
# 10%. The M7 straps are the block's supply pins.
#
# On the east edge u_tx_state_mem lies 1.9 um east of the last M7 pair, so
# its M6 straps were fed from one end and the same analysis read 21.8 mV
# (6 mW on the memory, 3 mW on each 256x128, 1 mW on the others). One more
# M7 pair over the east edge's memories reads 6.5 mV (run 024).
set followpin_width 0.018
set m5_width        0.120
set m5_pitch        10.8
set m6_width        0.288
set m6_pitch        5.4
set m7_width        0.544
set m7_pitch        10.8
set macro_m5_pitch  1.08

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Standard cell grid
# ------------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $followpin_width -followpins
add_pdn_stripe -grid core -layer M2 -width $followpin_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing 0.096 -pitch $m6_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing 0.072 -pitch $m7_pitch -offset 2.000

# Extra M7 pair centred on the stream state memory
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_32x46"} {
    set state_box [$inst getBBox]
  }
}
set state_centre [expr {0.5 * ([$state_box xMin] + [$state_box xMax]) / double($dbu)}]
set core_left    [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set east_offset  [expr {$state_centre - $core_left - $m7_width - 0.036}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing 0.072 -pitch $m7_pitch -offset $east_offset -number_of_straps 1

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The kit's deck wants 45 nm between V6 cuts, and pdngen's arrays put them
# 34 nm apart, so the cut pitch is set to 78 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# ------------------------------------------------------------------------------
# Macro grid
# ------------------------------------------------------------------------------
# M5 straps over the macros' horizontal M4 rails, joined to the M6 straps
# that pass over them.
define_pdn_grid -name macros -voltage_domains CORE -macro \
  -cells $macros -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid macros -layer M5 -width $m5_width -spacing 0.072 -pitch $macro_m5_pitch -offset 0.600
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
set report [open $build/reports/pdn.rpt w]
puts $report "Power grid"
foreach {name value} [list \
  "M5 straps (width, pitch)" "$m5_width $m5_pitch" \
  "M6 straps (width, pitch)" "$m6_width $m6_pitch" \
  "M7 straps (width, pitch)" "$m7_width $m7_pitch" \
  "macro M5 pitch"           $macro_m5_pitch] {
  puts $report [format "  %-28s %s" $name $value]
}
close $report

foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $build/2_3_pdn.odb
