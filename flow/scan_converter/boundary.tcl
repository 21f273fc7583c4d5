# Paths across the block boundaries, for the stage named in $stage

set boundary build/scan_converter/$stage.boundary.rpt
file delete $boundary
proc report_boundary {label args} {
  puts "boundary paths: $label"
  report_checks -path_delay max {*}$args -group_path_count 3 -format full -fields {cap fanout} >> $::boundary
}
report_boundary window -from [get_pins u_map/win_*] -to [get_pins u_plane*/win_*]
report_boundary fill -to [get_pins u_plane*/fill_*]
report_boundary partial -from [get_pins u_plane*/psum_*]
report_boundary engine_inputs -to [get_pins u_map/*]
report_boundary voxel_out -to [get_ports vox_*]
report_boundary voxel_ready -from [get_ports vox_ready]
