# Routed wire of the bank links, read from one level's final database

foreach name {BANK_PATHS_LEVEL BANK_PATHS_DB BANK_PATHS_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "bank_paths_wires: $name is not set"
  }
}
set level $::env(BANK_PATHS_LEVEL)
if {$level ni {top bank}} {
  error "bank_paths_wires: unknown level $level"
}
set database [file normalize $::env(BANK_PATHS_DB)]
set output $::env(BANK_PATHS_OUT)
if {![file exists $database]} {
  error "bank_paths_wires: no database $database"
}
if {[info exists ::env(LAYOUT_THREADS)]} {
  set_thread_count $::env(LAYOUT_THREADS)
}

read_db $database
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# The table is written under a scratch name and renamed once complete, so a
# failed run leaves no table behind for the figures script to read.
set table [open $output.partial w]
set lines 0
proc record {args} {
  puts $::table [join $args \t]
  incr ::lines
}
record level $level
record database $database [file size $database] [file mtime $database]

# Every net of a link that connects two pins or more must be routed, because
# a missing wire would shorten the link instead of failing it. A driver
# without loads (an unread bit) has no wire.
proc net_um {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      return 0.0
    }
    error "bank_paths_wires: net [$net getName] has no routed wire"
  }
  return [expr {[$wire getLength] / $::dbu}]
}

proc is_repeater {inst} {
  regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

proc signal_iterm {inst direction} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {($direction eq "in" && [$iterm isInputSignal]) || ($direction eq "out" && [$iterm isOutputSignal])} {
      return $iterm
    }
  }
  error "bank_paths_wires: [$inst getName] has no $direction pin"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list cell $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port $bterm]
    }
  }
  error "bank_paths_wires: net [$net getName] has no driver"
}

proc format_um {value} {
  format %.3f $value
}

proc names_or_dash {names} {
  if {![llength $names]} {
    return -
  }
  join $names ,
}

# backward walk
# From a load back through repeaters, and at the top through an inner bank's
# feedthrough, to the first cell that is neither. Returns the wire, the
# longest net, the repeaters, the crossing and the starting cell.
proc walk_back {net stop_port} {
  set total 0.0
  set longest 0.0
  set repeaters {}
  set crossing -
  for {set step 0} {$step < 1000} {incr step} {
    if {$net eq "NULL"} {
      error "bank_paths_wires: a link breaks on an unconnected pin"
    }
    set length [net_um $net]
    set total [expr {$total + $length}]
    set longest [expr {max($longest, $length)}]
    lassign [driver_of $net] kind driver
    if {$kind eq "port"} {
      if {[$driver getName] ne $stop_port} {
        error "bank_paths_wires: net [$net getName] is driven by the port [$driver getName]"
      }
      return [list $total $longest $repeaters $crossing port [$driver getName]]
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    set pin [[$driver getMTerm] getName]
    if {[$master isBlock]} {
      if {![regexp {^ft_req_out\[([0-9]+)\]$} $pin -> bit]} {
        error "bank_paths_wires: net [$net getName] is driven by [$inst getName]/$pin"
      }
      set crossing [$inst getName]:$bit
      set net [[$inst findITerm "ft_req_in\[$bit\]"] getNet]
    } elseif {[is_repeater $inst]} {
      lappend repeaters [$master getName]
      set net [[signal_iterm $inst in] getNet]
    } else {
      return [list $total $longest $repeaters $crossing [$inst getName] [$master getName]]
    }
  }
  error "bank_paths_wires: no start found after 1000 nets"
}

# forward walk
# From a driver through repeaters, and at the top through an inner bank's
# feedthrough, to every load that is neither. No load means the bit is never
# read.
proc walk_forward {net} {
  set total 0.0
  set longest 0.0
  set repeaters {}
  set crossing -
  set ends {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [$net getName] in $seen} {
      continue
    }
    lappend seen [$net getName]
    set length [net_um $net]
    set total [expr {$total + $length}]
    set longest [expr {max($longest, $length)}]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ends port:[$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        if {![regexp {^ft_rsp_in\[([0-9]+)\]$} $pin -> bit]} {
          error "bank_paths_wires: net [$net getName] reaches [$inst getName]/$pin"
        }
        set crossing [$inst getName]:$bit
        lappend pending [[$inst findITerm "ft_rsp_out\[$bit\]"] getNet]
      } elseif {[is_repeater $inst]} {
        lappend repeaters [$master getName]
        lappend pending [[signal_iterm $inst out] getNet]
      } else {
        lappend ends [$inst getName]:[$master getName]
      }
    }
  }
  list $total $longest $repeaters $crossing $ends
}

# top links
# Each request pin of each bank, the packet limit included, and each response
# pin.
if {$level eq "top"} {
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend banks $inst
    }
  }
  if {[llength $banks] != 8} {
    error "bank_paths_wires: [llength $banks] banks in $database, 8 expected"
  }
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks] {
    set bank [$inst getName]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[string match req_* $pin]} {
        lassign [walk_back [$iterm getNet] {}] total longest repeaters crossing start master
        record request $bank $pin [format_um $total] [format_um $longest] [names_or_dash $repeaters] \
          $crossing $start $master
      } elseif {[string match rsp_* $pin]} {
        lassign [walk_forward [$iterm getNet]] total longest repeaters crossing ends
        record response $bank $pin [format_um $total] [format_um $longest] [names_or_dash $repeaters] \
          $crossing [llength $ends] [names_or_dash [lrange $ends 0 0]]
      }
    }
  }
}

# feedthroughs
# Inside the bank, each ft_*_out port back to the ft_*_in port of its bit.
if {$level eq "bank"} {
  set counts {request 0 response 0}
  foreach bterm [$block getBTerms] {
    if {![regexp {^ft_(req|rsp)_out\[([0-9]+)\]$} [$bterm getName] -> kind bit]} {
      continue
    }
    set link [dict get {req request rsp response} $kind]
    set source "ft_${kind}_in\[$bit\]"
    lassign [walk_back [$bterm getNet] $source] total longest repeaters crossing start master
    if {$start ne "port" || $master ne $source} {
      error "bank_paths_wires: [$bterm getName] starts at $start $master, not at $source"
    }
    record feedthrough $link $bit [format_um $total] [format_um $longest] [names_or_dash $repeaters]
    dict incr counts $link
  }
  if {[dict get $counts request] == 0 || [dict get $counts response] == 0} {
    error "bank_paths_wires: no feedthrough ports in $database"
  }
}

record end [expr {$lines + 1}]
close $table
file rename -force $output.partial $output
puts "bank_paths_wires: $level, $lines lines to $output"
