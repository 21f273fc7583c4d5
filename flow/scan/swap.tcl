# Swap every functional flop for its scan twin

set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "no net scan_en to drive the scan enables" }

# The twin has the same drive and threshold, and adds SE and SI. Only QN
# exists on the twin, as on the flop it replaces.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFF([HL])QNx([0-9]+)_ASAP7_75t_([A-Z]+)$} [$master getName] -> edge size vt]} continue
  set twin [[ord::get_db] findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} { error "no scan twin for [$master getName]" }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections { [$inst findITerm $pin] connect $net }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped flops"
