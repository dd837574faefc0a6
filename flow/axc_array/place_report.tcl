set mode $::env(AXC_MODE)

foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {LVT RVT SLVT} {
    read_liberty [lindex [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*] 0]
  }
}
read_liberty $::env(TILE_LIB_SLOW)
read_db $::env(RESULTS)/3_place.odb
source $::env(AXC_ROOT)/flow/axc_array/layer_rc.tcl
read_sdc $::env(AXC_ROOT)/constraints/axc_array_$mode.sdc
estimate_parasitics -placement

puts "mode $mode, slow corner, placement parasitics"
check_setup -verbose
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -digits 1
