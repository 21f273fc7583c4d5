# Layout picture: openroad -exit flow/lib/picture.tcl, with DEF and PNG set

source flow/lib/kit.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(DEF)

# The longer side of the picture gets the given size
set size [expr {[info exists ::env(PICTURE_SIZE)] ? $::env(PICTURE_SIZE) : 800}]
set die [[ord::get_db_block] getDieArea]
set width [expr {int($size * min(1.0, double([$die dx]) / [$die dy]))}]
save_image -width $width $::env(PNG)
