# Scan shift check, bad input: the first flop of chain 3 has its scan enable tied low

set block [ord::get_db_block]

# Find the first flop behind scan_in[3], through its port and hold buffers
set net [[$block findBTerm {scan_in[3]}] getNet]
set flop ""
while {$flop eq ""} {
  set next ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      set flop $inst
    } elseif {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]] && [[$iterm getMTerm] getIoType] eq "INPUT"} {
      set next [[$inst findITerm X] getNet]
    }
  }
  if {$flop eq "" && $next eq ""} {
    error "no flop behind scan_in\[3\]"
  }
  set net $next
}

# Tie its scan enable low
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] bad_input_tie]
set low [odb::dbNet_create $block bad_input_low]
[$tie findITerm L_LO] connect $low
[$flop findITerm SCE] disconnect
[$flop findITerm SCE] connect $low
puts "scan-shift: bad input, SCE of [$flop getName] tied low"
