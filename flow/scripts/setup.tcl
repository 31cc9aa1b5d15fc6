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
  foreach vt {LVT RVT} {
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

# ------------------------------------------------------------------------------
# Cells barred from repair
# ------------------------------------------------------------------------------
# The platform's list, less the scan flops, which repair may resize.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7*}
