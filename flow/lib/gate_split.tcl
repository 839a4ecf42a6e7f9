source flow/lib/gate_clone.tcl

# clock gates split to leaf size
# The tree builder takes each clock gate as a sink whose delay is the tree below it, and delays
# the ungated registers to match the deepest gate. With 88 gates of up to 256 registers the lane
# got a chain of 13 delay buffers ahead of its register tree, and the top of release 1.0 had 16
# on dsp_clk and 15 on afe_rx_clk. A gate with more registers than a leaf cluster is cloned
# beside each part of its registers, so that the tree below every gate is a single leaf.
proc split_sinks {loads size} {
  if {[llength $loads] <= $size} {
    return [list $loads]
  }
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set ordered [lsort -command [list apply {{axis a b} {
    expr {[lindex [$a getAvgXY] $axis] - [lindex [$b getAvgXY] $axis]}
  }} $axis] $loads]
  set half [expr {[llength $ordered] / 2}]
  concat [split_sinks [lrange $ordered 0 [expr {$half - 1}]] $size] [split_sinks [lrange $ordered $half end] $size]
}
set block [ord::get_db_block]
set gate_clones 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]] || [[$gate findITerm CLK] getNet] eq "NULL"} {
    continue
  }
  set gated [[$gate findITerm GCLK] getNet]
  set loads [lsearch -all -inline -not -exact [$gated getITerms] [$gate findITerm GCLK]]
  if {[llength $loads] <= $cts_cluster_size} {
    continue
  }
  set parts [split_sinks $loads $cts_cluster_size]
  foreach part [lrange $parts 1 end] {
    clone_gate $gate $part [$gate getName]_part$gate_clones
    incr gate_clones
  }
}
puts "clock gate clones: $gate_clones"
detailed_placement
