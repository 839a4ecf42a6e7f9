set platform_dir $::env(FLOW_HOME)/platforms/asap7
set liberty_dir $platform_dir/lib/NLDM

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054

# Threshold flavors and their Liberty groups. The first flavor maps the logic and SLVT is
# there for the resizer. RVT gives only the clock gate and the port driver of the SDC.
set flavors {L SL R}
set flavor_groups {
  L {AO INVBUF OA SIMPLE SEQ}
  SL {AO INVBUF OA SIMPLE SEQ}
  R {INVBUF SEQ}
}
set group_release {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}

# corner name to Liberty suffix
set corner_suffix {slow SS typical TT fast FF}

proc cell_lefs {} {
  global platform_dir flavors
  set files {}
  foreach flavor $flavors {
    lappend files $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  return $files
}

proc cell_libs {corner {flavor_list ""}} {
  global liberty_dir flavors flavor_groups group_release corner_suffix
  if {$flavor_list eq ""} {
    set flavor_list $flavors
  }
  set suffix [dict get $corner_suffix $corner]
  set files {}
  foreach flavor $flavor_list {
    foreach group [dict get $flavor_groups $flavor] {
      set release [dict get $group_release $group]
      set found [glob -nocomplain $liberty_dir/asap7sc7p5t_${group}_${flavor}VT_${suffix}_nldm_${release}.lib*]
      if {[llength $found] != 1} {
        error "expected one $group Liberty file for $flavor $suffix, found [llength $found]"
      }
      lappend files {*}$found
    }
  }
  return $files
}

# The fakeram views are typical only and serve every corner. A block may name other views
# in macro_views (name to a dict of lef and lib), such as those of a hardened partition.
proc macro_lef {name} {
  if {[info exists ::macro_views] && [dict exists $::macro_views $name lef]} {
    return [dict get $::macro_views $name lef]
  }
  return $::platform_dir/lef/$name.lef
}

proc macro_lib {name} {
  if {[info exists ::macro_views] && [dict exists $::macro_views $name lib]} {
    return [dict get $::macro_views $name lib]
  }
  return $::liberty_dir/$name.lib
}

# small drives have poor pin access, SDF and ICG are placed by scan and clock gating
# only, and DFFHQx4 has no scan twin
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set pass_buffer {BUFx2_ASAP7_75t_L A Y}
set tap_cell TAPCELL_ASAP7_75t_L

# load for abc, in fF: four BUFx2 inputs
set abc_load 3.9
set clock_gate_cell ICGx1_ASAP7_75t_R
