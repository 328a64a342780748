set platform $::env(FLOW_PLATFORM_DIR)
set build $::env(FLOW_BUILD)
set sdc_file $::env(FLOW_SDC)
set library_dir $platform/lib/NLDM

source $platform/liberty_suppressions.tcl

# slow corner unless a stage asks for others. with two corners the first is
# the slow one, for setup, and the second the fast one, for hold.
if {![info exists corners]} {
  set corners {SS}
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set corner_arg [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  foreach vt {LVT SLVT} {
    foreach file [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                    OA_${vt}_${corner}_nldm_211120.lib.gz SEQ_${vt}_${corner}_nldm_220123.lib \
                    SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
      read_liberty {*}$corner_arg $library_dir/asap7sc7p5t_$file
    }
  }
  read_liberty {*}$corner_arg $library_dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
  read_liberty {*}$corner_arg $library_dir/fakeram7_128x64.lib
}

# the RVT buffer is the port driver model only. scan flops and clock gates
# come from the RTL and the scan swap, never from repair.
set dont_use_cells {*/*_ASAP7_75t_R */*x1p*_ASAP7* */*xp*_ASAP7* */SDF* */ICG* */DFFHQx4*}

proc load_stage {stage} {
  global build sdc_file platform dont_use_cells
  read_db $build/$stage.odb
  read_sdc $sdc_file
  set_dont_use [get_lib_cells $dont_use_cells]
  source $platform/setRC.tcl
}
