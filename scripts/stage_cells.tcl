# Cells of one stage database, with the loads and source of every buffer and inverter

set db_file $::env(STAGE_DB)
if {![file readable $db_file]} {
  error "$db_file is missing"
}
read_db $db_file
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "$db_file holds no design"
}

# A cell with one signal input and one signal output passes a signal on, so a
# repair or tree buffer is judged by what lies beyond it.
proc signal_pins {master direction} {
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq $direction} {
      incr count
    }
  }
  return $count
}

proc passes_signal {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {![info exists ::passing($name)]} {
    set ::passing($name) [expr {![$master isBlock] && [signal_pins $master INPUT] == 1 && [signal_pins $master OUTPUT] == 1}]
  }
  return $::passing($name)
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# what a pin is, as a load: the scan input, the scan enable, a clock, an SRAM input,
# a partition input, or data
proc pin_role {iterm} {
  set pin [[$iterm getMTerm] getName]
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    if {[string match scan_in* $pin]} { return SI }
    if {$pin eq $::env(SCAN_ENABLE)} { return SE }
    if {$pin eq "clk"} { return CLK }
    return [expr {[$master getName] in $::env(MACRO_NAMES) ? "sram" : "partition"}]
  }
  switch -glob -- $pin {
    SI { return SI }
    SE { return SE }
    CLK - clk - GCLK { return CLK }
  }
  return data
}

# every kind of load that a net reaches, through buffers and inverters
proc net_loads {net} {
  if {$net eq "NULL"} {
    return {}
  }
  set key [$net getName]
  if {[info exists ::loads($key)]} {
    return $::loads($key)
  }
  set ::loads($key) {}
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found port
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[passes_signal $inst]} {
      lappend found {*}[net_loads [output_net $inst]]
    } else {
      lappend found [pin_role $iterm]
    }
  }
  set ::loads($key) [lsort -unique $found]
  return $::loads($key)
}

# where a net's signal comes from, back through buffers and inverters
proc net_source {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 1000} {incr depth} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return port
        }
      }
      return none
    }
    if {![passes_signal $driver]} {
      return [expr {[[$driver getMaster] isBlock] ? "block" : "cell"}]
    }
    set net [input_net $driver]
  }
  return none
}

set out [open $::env(STAGE_CELLS) w]
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[passes_signal $inst]} {
    set reached [join [net_loads [output_net $inst]] ,]
    set source [net_source [input_net $inst]]
  } else {
    set reached -
    set source -
  }
  puts $out [join [list [$inst getName] [$master getName] [expr {[$master isBlock] ? "block" : "cell"}] \
    [expr {$reached eq "" ? "none" : $reached}] $source] "\t"]
  incr count
}
close $out
puts "STAGE $db_file: $count instances"
