# A constraint file read on the netlist and libraries alone, in a fresh
# session with no mode in the environment, and written back as the timer
# holds it. The markers bound what scripts/handoff.py reads of the log.
unset -nocomplain ::env(SIGNOFF_MODE)
foreach lib $::env(SDC_READ_LIBS) {
  read_liberty $lib
}
read_verilog $::env(SDC_READ_NETLIST)
link_design $::env(SDC_READ_TOP)

puts "=== read_sdc $::env(SDC_READ_SDC)"
if {[catch {read_sdc $::env(SDC_READ_SDC)} message]} {
  puts "Error: $message"
  exit 1
}
puts "=== write_sdc"
write_sdc -digits 6 $::env(SDC_READ_OUT)
puts "=== done"
