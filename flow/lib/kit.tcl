# ASAP7 files, as plain lists that synthesis and layout both read

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_names {fakeram_256x64 fakeram7_128x64}
set macro_lefs [lmap name $macro_names { string cat $lef_dir/$name.lef }]

# Liberty by corner
# The SRAMs have only a typical view, which stands in at every corner, and
# comes last because the first file read sets the time unit (ps).
set corner_tag {slow SS typical TT fast FF}
set vts {LVT RVT SLVT}
foreach {corner tag} $corner_tag {
  set libs($corner) {}
  foreach vt $vts {
    lappend libs($corner) \
      $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  foreach name $macro_names { lappend libs($corner) $lib_dir/$name.lib }
}

# Cell choices
# DFFHQx4 has no scan twin, so every register must come out as a DFFHQN.
# The fractional sizes crowd the pins of M1 and are left out everywhere.
set dont_use_cells {*DFFHQx4* *DFFLQx4* *x1p*_ASAP7* *xp*_ASAP7*}

# Scan flops come only from the scan script and clock gates only from the
# RTL's wrapper, so synthesis must not map to either.
set synth_dont_use [concat $dont_use_cells {SDF* ICG*}]
set tap_cell TAPCELL_ASAP7_75t_R
set tie_high {TIEHIx1_ASAP7_75t_R H}
set tie_low {TIELOx1_ASAP7_75t_R L}
set site asap7sc7p5t
# Fill in every threshold flavour, since each row segment keeps the implant
# of the cells beside it
set fill_cells {}
foreach vt {R L SL} {
  foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} { lappend fill_cells ${name}_ASAP7_75t_$vt }
}
