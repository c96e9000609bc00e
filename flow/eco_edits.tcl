# ECO EDITS
# Procedures shared by the layout ECO and the patch of the synthesized
# netlist. Each edit names the net that a pin must be on before it moves, so
# that a start other than release 1.0 stops the script.
set block [ord::get_db_block]
set touched {}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

# Net names keep the hierarchy separator escaped in the database.
proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [string map {/ \\/} $name]]
  }
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

proc pin_net {inst_name pin} {
  set net [[[find_inst $inst_name] findITerm $pin] getNet]
  expr {$net eq "NULL" ? "" : [string map {\\ ""} [$net getName]]}
}

proc touch {net} {
  set name [string map {\\ ""} [$net getName]]
  if {[lsearch -exact $::touched $name] < 0} {
    lappend ::touched $name
  }
}

# Move one input pin from the net that it is on to another.
proc rewire {inst_name pin from to} {
  if {[pin_net $inst_name $pin] ne $from} {
    error "eco: $inst_name/$pin is on [pin_net $inst_name $pin], not $from"
  }
  set iterm [[find_inst $inst_name] findITerm $pin]
  $iterm disconnect
  $iterm connect [find_net $to]
  touch [find_net $from]
  touch [find_net $to]
  puts "eco: $inst_name/$pin from $from to $to"
}
