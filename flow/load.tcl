# Libraries, database and constraints for a stage

set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set_thread_count 8

# Read the cells in three Vt flavours, then the macros, for each corner
# Stages up to placement time the slow corner alone. A stage that sets corners first also gets the fast corner for
# hold, or the typical one for power. The macros have one view, read into every corner.
if {![info exists corners]} {
  set corners {slow}
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
set corner_tags {slow SS fast FF typical TT}
foreach corner $corners {
  set tag [dict get $corner_tags $corner]
  set corner_args [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  foreach vt {RVT LVT SLVT} {
    read_liberty {*}$corner_args $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty {*}$corner_args $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty {*}$corner_args $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty {*}$corner_args $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty {*}$corner_args $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  foreach macro {fakeram_256x128 fakeram7_64x256 fakeregfile_128x64} {
    read_liberty {*}$corner_args $lib_dir/$macro.lib
  }
}

# Read the previous stage
read_db $::env(STAGE_IN)

# Constrain with the test controls free, unless the session asks for a mode's own case analysis
if {![info exists ::test_ports_free]} {
  set ::test_ports_free 1
}
read_sdc $::env(SDC)
source $platform/setRC.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
