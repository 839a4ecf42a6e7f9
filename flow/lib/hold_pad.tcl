# delay cells behind input ports with a zero hold budget
# Each listed input feeds registers across a tree's spread, so that those clocked later than
# the tree's mean arrival fail hold by up to the spread. Delay cells after the port's input
# buffer serve all of them at once, where timing repair would buffer every register alone.
foreach pattern $hold_pad_ports {
  set pad_margin $hold_margin
  if {[info exists hold_pad_extra] && [dict exists $hold_pad_extra $pattern]} {
    set pad_margin [expr {$hold_margin + [dict get $hold_pad_extra $pattern]}]
  }
  foreach port [get_ports $pattern] {
    set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
    set driver [lindex [[$bterm getNet] getITerms] 0]
    set buffer [$driver getInst]
    set net [[$buffer findITerm [lindex $pass_buffer 2]] getNet]
    lassign [$buffer getLocation] x y
    for {set count 0} {$count < $hold_pad_max} {incr count} {
      set worst ""
      foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
        set slack [get_property $pin slack_min]
        if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
          set worst $slack
        }
      }
      if {$worst eq "" || $worst >= $pad_margin} {
        break
      }
      set name hold_pad_[regsub -all {[^A-Za-z0-9]} [get_full_name $port] _]
      insert_buffer -buffer_cell $hold_pad_cell -net [get_nets [$net getName]] \
        -location [list [microns $x] [microns $y]] -buffer_name $name -net_name ${name}_net
      # the loads stay on their net, which the new cell now drives
      set pad [[$net getFirstOutput] getInst]
      if {[[$pad getMaster] getName] ne $hold_pad_cell} {
        error "no delay cell behind [get_full_name $port]"
      }
    }
  }
}
