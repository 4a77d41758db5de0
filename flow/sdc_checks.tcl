# Constraint checks

# Read the constraints again and stop on any name that matches nothing
sta::redirect_string_begin
read_sdc $::env(SDC_FILE)
set messages [sta::redirect_string_end]
set misses [regexp -all -inline -line {^.*(?:not found|no valid objects).*$} $messages]
foreach line $misses {
  puts $line
}
if {[llength $misses] > 0} {
  error "Constraints: [llength $misses] names in $::env(SDC_FILE) match nothing"
}
puts "Constraints: every name in $::env(SDC_FILE) matches"
