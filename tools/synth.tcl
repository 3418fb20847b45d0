# ----------------------------------------------------------------------------
# synth.tcl  Synthesis of one level at the slow corner
# ----------------------------------------------------------------------------

set top     $env(SYNTH_TOP)
set reports $env(SYNTH_REPORTS)
file mkdir $reports

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The first file sets the units (ps, fF). Flops and clock buffers are not
# steered to one Vt here; the mix is measured after synthesis.
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {L R SL} {
  read_liberty [list \
    $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz]
}

set lef_dir $env(FLOW_HOME)/platforms/asap7/lef
read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
read_lef -library [list \
  $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]

# ----------------------------------------------------------------------------
# Cell choice
# ----------------------------------------------------------------------------
# DFFHQx4 has no scan twin, and scan flops, clock gates and latches are only
# placed by hand (RTL wrappers and the scan scripts).
set_dont_use [list \
  *x1p*_ASAP7* *xp*_ASAP7* \
  DFFHQx4_* DFFLQ* \
  SDF* ICG* DLL* DHL*]

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------
# Registers keep their names and their polarity, so that sign-off can pair
# them with the RTL. Constant and equal registers stay (about 5% of cells).
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set_thread_count $env(SYNTH_THREADS)
# Hardened blocks and SRAMs are black boxes bound to their Liberty views
set boxes {}
if {[info exists env(SYNTH_BLACKBOXES)] && $env(SYNTH_BLACKBOXES) ne ""} {
  foreach lib $env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
  }
  foreach box $env(SYNTH_BLACKBOXES) {
    lappend boxes -blackbox $box
  }
}
read_rtl -top $top -library_dir $env(SYNTH_LIBRARY) {*}$boxes {*}$env(SYNTH_SOURCES)
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# ----------------------------------------------------------------------------
# Build and report
# ----------------------------------------------------------------------------
synthesize -effort medium

report_results          > $reports/results.rpt
report_cell_usage       > $reports/cell_usage.rpt
report_checks -path_count 20 > $reports/paths.rpt
report_wns              > $reports/wns.rpt
report_tns              > $reports/tns.rpt

write_netlist $env(SYNTH_OUTPUT)
