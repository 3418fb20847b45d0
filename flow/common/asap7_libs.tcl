# ----------------------------------------------------------------------------
# asap7_libs.tcl  Liberty files of one ASAP7 corner
# ----------------------------------------------------------------------------

# Reads the LVT, RVT and SLVT views of a corner: slow (SS), typical (TT) or
# fast (FF). With scene set, they go to the corner of that name, which
# define_corners must have made.
proc read_asap7_libraries {corner {scene 0}} {
  array set tags {slow SS typical TT fast FF}
  set tag $tags($corner)
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set options [expr {$scene ? [list -corner $corner] : {}}]
  foreach vt {L R SL} {
    read_liberty {*}$options $lib_dir/asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz
    read_liberty {*}$options $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz
    read_liberty {*}$options $lib_dir/asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz
    read_liberty {*}$options $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz
    read_liberty {*}$options $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
  }
}
