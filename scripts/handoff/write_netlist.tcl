set database $::env(DATABASE)
set output $::env(OUTPUT)
if {![file readable $database]} {
  error "missing input $database"
}
read_db $database

# fill and tap cells have no function and no timing view
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
if {![llength $physical]} {
  error "$database has no fill or tap master"
}
write_verilog -remove_cells $physical $output
puts "wrote $output without [llength $physical] fill and tap masters"
