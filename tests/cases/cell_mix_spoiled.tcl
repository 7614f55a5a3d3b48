# three faults that the cell mix check must catch (slvt_share, utilization and scan_chains)
set db [ord::get_db]

# every third logic cell swapped to its SLVT twin
set count 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_[RL]$} $name _ASAP7_75t_SL twin] && [incr count] % 3 == 0} {
    set master [$db findMaster $twin]
    if {$master ne "NULL"} {
      $inst swapMaster $master
    }
  }
}

# the core cut to its southern two thirds
set core [$block getCoreArea]
set top [expr {[$core yMin] + 2 * [$core dy] / 3}]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] $top]

# the first chain that starts on a scan flop cut after that flop, which then drives its
# scan output; buffers and hold cells on the way are passed. What follows that flop may be a
# scan flop (pin SI), a reset register, whose chain input is the A1 pin of its scan mux, or a
# lockup latch where the chain changes trees (pin D).
proc chain_input {net {any_element 0}} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set next NULL
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" || ($any_element && $pin eq "A1" && [string match *.scan_mux [$inst getName]])
          || ($any_element && $pin eq "D" && [string match scan_lockup_* [$inst getName]])} {
        return $iterm
      }
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        set next [[$inst findITerm Y] getNet]
      }
    }
    set net $next
  }
  return ""
}

for {set chain 0} {$chain < 16} {incr chain} {
  set first [chain_input [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  if {$first ne ""} {
    break
  }
}
if {$first eq ""} {
  error "spoil: no chain starts on a scan flop"
}
set first_out [[[$first getInst] findITerm QN] getNet]
set next [chain_input $first_out 1]
if {$next eq ""} {
  error "spoil: no chain element follows [[$first getInst] getName]"
}
$next disconnect
set scan_out [$block findBTerm "scan_out\[$chain\]"]
$scan_out disconnect
$scan_out connect $first_out
puts "spoiled: chain $chain ends after [[$first getInst] getName]"
