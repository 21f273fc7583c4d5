# Top layout picture: openroad -exit flow/scan_converter/picture.tcl, with DEF and PNG set

source flow/lib/kit.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach name {plane_part map_engine} {
  set view_dir build/$name
  if {![file exists $view_dir/$name.lef]} { set view_dir build/scan_converter/estimates }
  read_lef $view_dir/$name.lef
}
read_lef macros/imaging_pll.lef
read_def $::env(DEF)

# Below about 1600 pixels across the viewer leaves the standard cells out.
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1650}]

# Cells and macros without the supply mesh, which would hide them
set options {}
if {![info exists ::env(PICTURE_GRID)]} {
  foreach control {Nets/Power Nets/Ground} { lappend options -display_option [list $control false] }
}
save_image -width $width {*}$options $::env(PNG)
