# Simulation models of the kit's cells

if {[llength $argv] < 2} {
    error "usage: gatesyn tools/cell_models.tcl OUT LIBERTY.."
}
set out [file normalize [lindex $argv 0]]

# Read the libraries and write a module for each cell whose function is known
foreach library [lrange $argv 1 end] {
    read_liberty $library
}
write_cell_models $out
