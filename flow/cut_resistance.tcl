# Via resistance from the technology LEF

# The platform's RC settings overwrite the cut resistances in the database (2 ohm where the LEF gives 20).
# Extraction takes its via resistance from there, so put back the LEF's values to match sign-off.
set lef [open $::env(TECH_LEF)]
set layer ""
set cut 0
while {[gets $lef line] >= 0} {
  if {[regexp {^\s*LAYER\s+(\w+)\s*$} $line -> name]} {
    set layer $name
    set cut 0
  } elseif {[regexp {^\s*TYPE\s+CUT} $line]} {
    set cut 1
  } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    puts "Cut resistance: $layer $ohms ohm"
    set cut 0
  }
}
close $lef
