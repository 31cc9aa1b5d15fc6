# ==============================================================================
# setup.tcl : libraries, corners, parasitics and constraints for a stage
# ==============================================================================

set build    $::env(FLOW_BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7
set macros   {fakeram_256x128 fakeregfile_64x64 fakeram7_64x28 fakeregfile_32x46}

file mkdir $build/reports

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------
# Standard cells come first, so that the session keeps their ps and fF. The
# SRAMs have a typical view only, which serves both corners.
define_corners ss ff

foreach corner {ss ff} {
  set tag [string toupper $corner]
  foreach vt {LVT RVT SLVT} {
    foreach group {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SIMPLE_211120.lib.gz SEQ_220123.lib} {
      lassign [split $group _] kind version
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${kind}_${vt}_${tag}_nldm_$version
    }
  }
  foreach macro $macros {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
read_db $build/$::env(FLOW_INPUT)

source $platform/setRC.tcl

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
read_sdc $::env(FLOW_SDC)

# A fanout bound for electrical repair. The flow's repair kept slew within
# limits on estimated wires, but after routing one buffer drove 129 clock
# gate SE pins at 730 ps (run 012). No net but the clock tree drives more
# than 32 inputs.
set_max_fanout 32 [current_design]

# Both sign-off modes hold scan_en and test_mode by case analysis, which
# hides their nets from electrical repair. Each repair_design frees them,
# so that the enable trees are built and kept within the bound, and holds
# them again before timing repair, so that no setup path is chased that no
# mode times.
proc repair_design_with_test_nets {args} {
  set test_ports [get_ports {scan_en test_mode}]
  unset_case_analysis $test_ports
  repair_design {*}$args
  set_case_analysis 0 $test_ports
}

# ------------------------------------------------------------------------------
# Cells barred from repair
# ------------------------------------------------------------------------------
# The platform's list, less the scan flops, which repair may resize. SLVT
# is barred here and freed only for setup repair after routing.
set base_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7*}
set_dont_use $base_dont_use
set_dont_use *_ASAP7_75t_SL

# ------------------------------------------------------------------------------
# Hold repair with delay cells
# ------------------------------------------------------------------------------
# Hold repair may use the HB delay cells, which give about 2.4 times the
# delay per area of BUFx2; the platform's bar on *xp* cells is lifted for
# them alone, and only around hold repair. Lifted for the whole stage, they
# served electrical repair as wire buffers too: 239 HB1xp67 on long nets
# put up to 245 ps on the worst setup path of run 012.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
proc repair_hold {args} {
  unset_dont_use $::hold_cells
  repair_timing -hold {*}$args
  set_dont_use $::hold_cells
}

# Setup repair after routing may use SLVT cells, which every earlier stage
# bars.
proc repair_setup_with_slvt {args} {
  unset_dont_use *_ASAP7_75t_SL
  set_dont_use $::base_dont_use
  repair_timing -setup {*}$args
  set_dont_use *_ASAP7_75t_SL
}
