# ASAP7 KIT FILES
set kit_dir $::env(FLOW_HOME)/platforms/asap7
set kit_site asap7sc7p5t
set kit_release {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}

# Liberty of one corner (SS, TT or FF) for the flavours given (R, L, SL)
proc kit_liberty {corner flavours} {
  global kit_dir kit_release
  set files {}
  foreach flavour $flavours {
    dict for {family release} $kit_release {
      set stem $kit_dir/lib/NLDM/asap7sc7p5t_${family}_${flavour}VT_${corner}_nldm_$release.lib
      set file [expr {[file exists $stem] ? $stem : "$stem.gz"}]
      if {![file exists $file]} {
        error "missing liberty $stem"
      }
      lappend files $file
    }
  }
  return $files
}

proc kit_lefs {flavours} {
  global kit_dir
  set files [list $kit_dir/lef/asap7_tech_1x_201209.lef]
  foreach flavour $flavours {
    lappend files $kit_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  return $files
}
