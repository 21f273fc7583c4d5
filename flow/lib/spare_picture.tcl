# Picture of the spare groups: openroad -exit flow/lib/spare_picture.tcl,
# with DEF, PNG and, at the top, BLOCK_LEFS set

source flow/lib/kit.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
if {[info exists ::env(BLOCK_LEFS)]} {
  foreach lef $::env(BLOCK_LEFS) { read_lef $lef }
}
read_def $::env(DEF)

# Group outlines
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![regexp {^spare_g([0-9]+)_} [$inst getName] -> group]} continue
  set box [$inst getBBox]
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[info exists outline($group)]} {
    lassign $outline($group) x1 y1 x2 y2
    set corners [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
      [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
  }
  set outline($group) $corners
}
if {![array size outline]} { error "no spare group in $::env(DEF)" }

# Every other standard cell is left out of this session, and each group is
# drawn as a hatched box 3 um wider than its cells, so that it shows at
# the picture's scale.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} continue
  odb::dbInst_destroy $inst
}
set margin [expr {round(3.0 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
foreach group [array names outline] {
  lassign $outline($group) x1 y1 x2 y2
  odb::dbBlockage_create $block [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]
}
puts "spare groups drawn: [array size outline]"

set size [expr {[info exists ::env(PICTURE_SIZE)] ? $::env(PICTURE_SIZE) : 800}]
set die [$block getDieArea]
set width [expr {int($size * min(1.0, double([$die dx]) / [$die dy]))}]
set options {}
foreach control {Nets/Power Nets/Ground Nets/Signal Nets/Clock} { lappend options -display_option [list $control false] }
save_image -width $width {*}$options $::env(PNG)
