# constraints, stopping at any query in them that matches nothing
set queries {get_ports get_pins get_cells get_nets get_clocks}
foreach query $queries {
  rename $query plain_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [plain_QUERY {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      error "constraint matches nothing: QUERY $args"
    }
    return $found
  }]
}
read_sdc constraints/$design.sdc
foreach query $queries {
  rename $query {}
  rename plain_$query $query
}

# wire values of the open flow's platform
source $platform/setRC.tcl
