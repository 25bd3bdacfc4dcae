source $::env(SFB_ROOT)/flow/corners.tcl
read_db $build/11_global_route.odb
source $platform/setRC.tcl
source $platform/fastroute.tcl

file mkdir $build/reports
detailed_route \
  -output_drc $build/reports/detail_route_drc.rpt \
  -verbose 1

check_antennas -report_file $build/reports/detail_route_antenna.rpt
write_db $build/12_detail_route.odb
