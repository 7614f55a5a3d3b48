# scan twin of a plain flop of the kit, or nothing
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> size flavour]} {
    return SDFHx${size}_ASAP7_75t_$flavour
  }
  return ""
}

proc is_async_flop {master_name} {
  string match DFFASRHQN* $master_name
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_port_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  return ""
}

# the clock's origin seen from a flop: an input port, or the first cell that is no
# buffer, inverter or clock gate (a root test mux)
proc clock_root {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set port [input_port_of $net]
    if {$port ne ""} {
      return $port
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set iterm [$cell findITerm A]
    } elseif {[regexp {^ICG} $master]} {
      set iterm [$cell findITerm CLK]
    } else {
      return [$cell getName]
    }
  }
  return ""
}

proc on_scan_chain {inst} {
  expr {[lsearch -exact $::scan_excluded_clocks [clock_root $inst]] < 0}
}
