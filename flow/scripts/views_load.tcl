# ==============================================================================
# views_load.tcl : corners, final layout and parasitics for the views
# ==============================================================================

set platform   $::env(FLOW_HOME)/platforms/asap7
set macros     {fakeram_256x128 fakeregfile_64x64 fakeram7_64x28 fakeregfile_32x46}
set parasitics $::env(VIEWS_PARASITICS)
set corners    [dict keys $parasitics]

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------
define_corners {*}$corners

foreach corner $corners {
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
# Design and parasitics
# ------------------------------------------------------------------------------
read_db $::env(VIEWS_ODB)

dict for {corner spef} $parasitics {
  read_spef -corner $corner $spef
}
