# Every DFFHQN becomes the SDFH of the same drive and threshold. The masters differ in their
# pins, so swapMaster refuses them: each flop is rebuilt under its own name on its own nets.
# SE and SI stay open here, and the stitch after global placement connects them.
set scan_block [ord::get_db_block]
set scan_swapped 0
set scan_area_before 0.0
set scan_area_after 0.0
set scan_kept {}
foreach inst [$scan_block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![regexp {^DFFHQN(x[0-9]+)(_ASAP7_75t_[A-Z]+)$} $master_name -> drive flavor]} {
    if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
      set extra_pins {}
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getName] ni {CLK D Q QN}} {
          lappend extra_pins [$mterm getName]
        }
      }
      lappend scan_kept [list [$inst getName] $master_name $extra_pins]
    }
    continue
  }
  set twin [[ord::get_db] findMaster SDFH$drive$flavor]
  if {$twin eq "NULL"} {
    error "no scan twin SDFH$drive$flavor for [$inst getName]"
  }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set placement [$inst getPlacementStatus]
  set location [$inst getLocation]
  set orientation [$inst getOrient]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $scan_block $twin $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  if {$placement ne "NONE"} {
    $scan_inst setOrient $orientation
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $placement
  }
  set scan_area_before [expr {$scan_area_before + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  set scan_area_after [expr {$scan_area_after + [microns [$twin getWidth]] * [microns [$twin getHeight]]}]
  incr scan_swapped
}

set report [open $out/reports/scan_swap.rpt w]
puts $report [format "swapped flops    %6d" $scan_swapped]
puts $report [format "flop area        %8.1f um2 before, %.1f um2 after" $scan_area_before $scan_area_after]
puts $report [format "unscanned flops  %6d" [llength $scan_kept]]
foreach kept $scan_kept {
  lassign $kept name master_name extra_pins
  if {[llength $extra_pins]} {
    puts $report "  $name ($master_name: no scan flop has [join $extra_pins {, }])"
  } else {
    puts $report "  $name ($master_name: no scan twin)"
  }
}
close $report
puts [format "scan swap: %d flops, %.1f um2 more, %d left unscanned" $scan_swapped \
  [expr {$scan_area_after - $scan_area_before}] [llength $scan_kept]]
