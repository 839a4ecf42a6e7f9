source flow/lib/init.tcl
read_db $::env(DATABASE)
set sim_out $::env(SIM_OUT)
file mkdir $sim_out
set block [ord::get_db_block]

# cells without function stay out of the netlist
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* [$master getType]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $sim_out/netlist.v

# Clock port of a flop, through buffers and clock gates. This is traced apart from the
# stitch, so that the lengths below count flops and not the chains that were built.
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        lappend inputs $pin
      }
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      break
    }
  }
  error "no clock port found for [[$iterm getInst] getName]"
}

set flops_of_clock {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict incr flops_of_clock [clock_port [$inst findITerm CLK]]
  }
}

# chains sharing a clock split its flops as the stitch does: the first ones take the larger share
set chains_of_clock {}
foreach chain $scan_chains {
  foreach clock [lrange $chain 2 end] {
    dict lappend chains_of_clock $clock [lindex $chain 0]
  }
}
set list [open $sim_out/chains.txt w]
puts $list "design $design"
dict for {clock count} $flops_of_clock {
  puts $list "flops $clock $count"
}
foreach chain $scan_chains {
  lassign $chain scan_in scan_out
  set length 0
  foreach clock [lrange $chain 2 end] {
    if {![dict exists $flops_of_clock $clock]} {
      continue
    }
    set sharing [dict get $chains_of_clock $clock]
    set share [expr {int(ceil(double([dict get $flops_of_clock $clock]) / [llength $sharing]))}]
    set before [expr {[lsearch -exact $sharing $scan_in] * $share}]
    incr length [expr {max(0, min($share, [dict get $flops_of_clock $clock] - $before))}]
  }
  puts $list "chain $scan_in $scan_out $length [join [lrange $chain 2 end] ,]"
}
if {[info exists scan_block_chains]} {
  foreach chain $scan_block_chains {
    lassign $chain scan_in scan_out block_in block_out
    set inst [$block findInst [lindex [split $block_in /] 0]]
    puts $list "block_chain $scan_in $scan_out [[$inst getMaster] getName] [lindex [split $block_in /] end]"
  }
}
close $list
