yosys -import

set block $::env(BLOCK)
set block_dir flow/$block
if {[info exists ::env(BLOCK_DIR)]} {
  set block_dir $::env(BLOCK_DIR)
}
set out build/$block
if {[info exists ::env(OUT)]} {
  set out $::env(OUT)
}
file mkdir $out/reports

source flow/lib/platform.tcl
source $block_dir/setup.tcl

# cells and macros as black boxes
set map_flavor [lindex $flavors 0]
set seq_lib [lsearch -inline [cell_libs slow $map_flavor] *_SEQ_*]
set logic_libs [lsearch -all -inline -not [cell_libs slow $map_flavor] *_SEQ_*]
foreach lib [cell_libs slow] {
  read_liberty -lib $lib
}
foreach macro $macros {
  read_liberty -lib [macro_lib $macro]
}

read_slang --top $design --ignore-assertions --threads 2 {*}$rtl_files
setattr -unset init
hierarchy -check -top $design

# Multipliers are Booth encoded and carry chains Kogge-Stone. The platform's full-adder map is
# left out because FAx1 and HAxp5 are slow at SS, and abc maps for the clock period later,
# once the clock gates are in.
synth -flatten -top $design -booth -noabc -extra-map +/choices/kogge-stone.v

# Neither dfflegalize nor clockgate keeps the enable of a flop whose reset overrides it.
# This map turns the reset into part of the enable, so that the clock gate opens for it.
# A block with reset_gates set puts each synchronous reset into a library AND or OR gate at the
# flop's D input, which abc leaves alone. Folded into the next-state logic, a reset can reach the
# flop through both polarities of the flop's own output, which is still unknown in a four-state
# simulation, so the flop never leaves reset there (the top's RX FIFO write pointer did).
set gated [expr {[info exists reset_gates] && $reset_gates}]
set reset_and AND2x2_ASAP7_75t_$map_flavor
set reset_or OR2x2_ASAP7_75t_$map_flavor
set reset_map [open $out/reset_enable_map.v w]
foreach reset_polarity {P N} {
  foreach value {0 1} {
    set reset [expr {$reset_polarity eq "P" ? "R" : "~R"}]
    set data_line [expr {$value ? "$reset_or reset_gate (.A(D), .B(reset), .Y(data));" : "$reset_and reset_gate (.A(D), .B(~reset), .Y(data));"}]
    foreach enable_polarity {P N} {
      puts $reset_map "module \\\$_SDFFE_P${reset_polarity}${value}${enable_polarity}_ (input C, input R, input E, input D, output Q);"
      puts $reset_map "  wire reset = $reset;"
      puts $reset_map "  wire enable = [expr {$enable_polarity eq "P" ? "E" : "~E"}];"
      if {$gated} {
        puts $reset_map "  wire data;"
        puts $reset_map "  $data_line"
        puts $reset_map "  \\\$_DFFE_PP_ _TECHMAP_REPLACE_ (.C(C), .E(enable | reset), .D(data), .Q(Q));"
      } else {
        puts $reset_map "  \\\$_DFFE_PP_ _TECHMAP_REPLACE_ (.C(C), .E(enable | reset), .D(reset ? 1'b$value : D), .Q(Q));"
      }
      puts $reset_map "endmodule"
    }
    if {$gated} {
      puts $reset_map "module \\\$_SDFF_P${reset_polarity}${value}_ (input C, input R, input D, output Q);"
      puts $reset_map "  wire reset = $reset;"
      puts $reset_map "  wire data;"
      puts $reset_map "  $data_line"
      puts $reset_map "  \\\$_DFF_P_ _TECHMAP_REPLACE_ (.C(C), .D(data), .Q(Q));"
      puts $reset_map "endmodule"
    }
  }
}
close $reset_map
if {$gated} {
  techmap -map $out/reset_enable_map.v t:\$_SDFFE_P* t:\$_SDFF_P*
} else {
  techmap -map $out/reset_enable_map.v t:\$_SDFFE_P*
}
techmap

# No opt runs until the clock gates are in, since opt_dff folds the resets back into the flops.
# The map gives every flop its own enable gate, so equal gates are merged first: clockgate
# groups flops by the enable net, and unmerged it found groups of one behind every reset.
# The test enable is tied low until scan stitching connects it to scan_en.
opt_merge t:\$_NOT_ t:\$_OR_ t:\$_AND_
opt_clean
dfflegalize -cell {$_DFF_P_} x -cell {$_DFFE_PP_} x -cell {$_DFF_PN0_} x
clockgate -pos $clock_gate_cell ENA:CLK:GCLK -tie_lo SE -min_net_size $clock_gate_min_flops

# flops take the names of their RTL registers, bit by bit
splitnets
yosys rename -wire

set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell [lindex $pass_buffer 0]"
puts $constraints "set_load $abc_load"
close $constraints

set liberty_args {}
foreach lib $logic_libs {
  lappend liberty_args -liberty $lib
}
abc -D $clock_period -constr $out/abc.constr {*}$liberty_args {*}$dont_use_args

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$pass_buffer
check -assert -mapped

set stat_args {}
foreach lib [concat [cell_libs slow] [lmap macro $macros {macro_lib $macro}]] {
  lappend stat_args -liberty $lib
}
tee -o $out/reports/synth_stat.txt stat {*}$stat_args

write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
