# Estimated views of a block for the top, from its latest placed or floorplanned database

source flow/lib/kit.tcl
set level $::env(LEVEL)
set corner $::env(CORNER)
set out_dir $::env(VIEW_DIR)
file mkdir $out_dir

# One corner per session
# With several corners loaded, every view would carry the slow corner's
# clock-to-output and hide hold at the top.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib $libs($corner) { read_liberty $lib }

set stage 2_floorplan
if {[file exists build/$level/3_place.odb]} { set stage 3_place }
read_db build/$level/$stage.odb
puts "views of $level from $stage at $corner"

# Constraints without port drivers
# The driving cell would count into every arc of the view, and the top
# already has its own driver on each of these nets.
set ::constraint_no_drivers 1
set ::constraint_mode func
read_sdc constraints/$level.sdc

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
if {$stage eq "3_place"} { estimate_parasitics -placement }

write_timing_model -library_name ${level}_$corner -cell_name $level $out_dir/${level}_$corner.lib

# Outline, pins and obstructions
# Every layer that the block uses is closed over its whole area, so the top
# routes over it only on the layers above.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$level.lef
}
