namespace eval tpi::reorder {
  variable stage cts
  variable fillers {}
  variable chains {}
  variable edits {}
  variable touched {}
  variable far {}
  variable delay_cells {HB1xp67 HB2xp67 HB3xp67 HB4xp67}
  # delay of the smallest delay cell at the slow corner, ps, rounded down
  variable smallest_delay_ps 20.0
}

# SDC commands follow the command scene once scenes exist, so each scene is
# made current in turn
proc tpi::reorder::propagate_clocks {} {
  set scenes [get_scenes *]
  if {[llength $scenes] == 0} {
    set_propagated_clock [all_clocks]
    return
  }
  set current [sta::cmd_scene]
  foreach scene $scenes {
    sta::set_cmd_scene $scene
    set_propagated_clock [all_clocks]
  }
  sta::set_cmd_scene $current
}

# Extraction is not run here: it rewrites the stored wires, and the detailed
# router then reports nets it never touched as open. The route stage times
# on global-routing parasitics instead.
proc tpi::reorder::parasitics {settings stage} {
  if {$stage eq "route"} {
    global_route -end_incremental
    global_route -start_incremental
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}

# chain model

proc tpi::reorder::locate {inst_name} {
  variable chains
  set chain_index 0
  foreach chain $chains {
    set position [lsearch -exact -index 0 [dict get $chain elements] $inst_name]
    if {$position >= 0} { return [list $chain_index $position] }
    incr chain_index
  }
  return {}
}

proc tpi::reorder::element {chain_index position} {
  variable chains
  return [lindex [dict get [lindex $chains $chain_index] elements] $position]
}

# at the route stage the old wires of a touched net go at once, so that no
# router sees a wire that no longer fits the netlist
proc tpi::reorder::touch {net} {
  variable touched
  variable stage
  if {$net eq "NULL"} { return }
  dict set touched [$net getName] 1
  if {$stage eq "route"} {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
}

proc tpi::reorder::feed {settings chain_index position} {
  if {$position == 0} {
    return [[tpi::stitch::port [dict get $settings scan_in] [dict get [lindex $tpi::reorder::chains $chain_index] index]] getNet]
  }
  lassign [element $chain_index [expr {$position - 1}]] inst kind clock edge floating in out
  return [tpi::edit::pin_net [[tpi::edit::block] findInst $inst] $out]
}

proc tpi::reorder::set_input {inst_name pin net} {
  set inst [[tpi::edit::block] findInst $inst_name]
  set old [tpi::edit::pin_net $inst $pin]
  touch $old
  tpi::edit::connect $inst $pin $net
  touch $net
  prune $old
}

# An isolating buffer or delay cell stays with the link it was made for. Once
# its scan input is fed from elsewhere it drives nothing, so it goes, and so
# does any cell of its own behind it that is left without a load.
proc tpi::reorder::prune {net} {
  variable edits
  variable touched
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
    set driver [tpi::edit::driver $net]
    if {$driver eq "NULL"} { return }
    set cell [$driver getInst]
    set name [$cell getName]
    if {![string match tpi_buf_* $name]} { return }
    if {![isolating $cell] && ![string match HB* [[$cell getMaster] getName]]} { return }
    set input [tpi::edit::pin_net $cell A]
    touch $input
    dict unset touched [$net getName]
    tpi::edit::release $cell
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
    set kept {}
    foreach edit $edits {
      set kind [lindex $edit 0]
      if {($kind in {isolate delay} && [lindex $edit 2] eq $name) || ($kind eq "upsize" && [lindex $edit 1] eq $name)} {
        continue
      }
      lappend kept $edit
    }
    set edits $kept
    lappend edits [list removed $name "no load after its scan input was fed from elsewhere"]
    set net $input
  }
}

# a new tail drives the chain's scan_out port, through the scan-out buffer
# where it is a flop
proc tpi::reorder::end_chain {settings chain_index net} {
  variable chains
  variable edits
  set index [dict get [lindex $chains $chain_index] index]
  touch [[tpi::stitch::port [dict get $settings scan_out] $index] getNet]
  touch $net
  tpi::stitch::drive_port $settings $index $net
  lappend edits {*}$tpi::stitch::edits
  set tpi::stitch::edits {}
}

proc tpi::reorder::swap {settings chain_index position} {
  variable chains
  set elements [dict get [lindex $chains $chain_index] elements]
  set first [lindex $elements $position]
  set second [lindex $elements [expr {$position + 1}]]
  set feed [feed $settings $chain_index $position]
  set block [tpi::edit::block]
  set first_out [tpi::edit::pin_net [$block findInst [lindex $first 0]] [lindex $first 6]]
  set second_out [tpi::edit::pin_net [$block findInst [lindex $second 0]] [lindex $second 6]]
  set rewired [list [list [lindex $second 0] [lindex $second 5] $feed] \
    [list [lindex $first 0] [lindex $first 5] $second_out]]
  set_input [lindex $second 0] [lindex $second 5] $feed
  set_input [lindex $first 0] [lindex $first 5] $second_out
  if {$position + 2 < [llength $elements]} {
    set next [lindex $elements [expr {$position + 2}]]
    lappend rewired [list [lindex $next 0] [lindex $next 5] $first_out]
    set_input [lindex $next 0] [lindex $next 5] $first_out
  } else {
    end_chain $settings $chain_index $first_out
  }
  set elements [lreplace $elements $position [expr {$position + 1}] $second $first]
  lset chains $chain_index [dict replace [lindex $chains $chain_index] elements $elements]
  isolate $settings $rewired
}

proc tpi::reorder::swappable {chain_index position} {
  variable chains
  set elements [dict get [lindex $chains $chain_index] elements]
  if {$position + 1 >= [llength $elements]} { return 0 }
  set first [lindex $elements $position]
  set second [lindex $elements [expr {$position + 1}]]
  return [expr {[lindex $first 4] && [lindex $second 4] && [lindex $first 1] eq "flop" \
    && [lindex $second 1] eq "flop" && [lrange $first 2 3] eq [lrange $second 2 3]}]
}

# clock-tree leaf net and earliest clock arrival at a register, ps
proc tpi::reorder::clock_leaf {inst_name} {
  set inst [[tpi::edit::block] findInst $inst_name]
  set info [tpi::liberty::cell_info [[$inst getMaster] getName]]
  set clock_pin [dict get $info clock]
  set net [tpi::edit::pin_net $inst $clock_pin]
  set pin [get_pins -quiet $inst_name/$clock_pin]
  if {[llength $pin] != 1 || $net eq "NULL"} {
    error "reorder: clock pin of '$inst_name' is not in the timing graph"
  }
  set arrival ""
  foreach property {arrival_min_rise arrival_min_fall} {
    set value [get_property $pin $property]
    if {[string is double -strict $value] && abs($value) < 1e20} {
      set arrival [expr {$arrival eq "" ? $value : min($arrival, $value)}]
    }
  }
  if {$arrival eq ""} { error "reorder: no clock arrival at '$inst_name/$clock_pin'" }
  return [list [$net getName] $arrival]
}

# Each run of FLOATING flops of one partition is put in order of falling
# clock arrival, the flops of one clock-tree leaf kept together in their
# former order. A link from a later to an earlier clocked flop has hold to
# spare in shift, while the stitch's placement order, made before the tree,
# crosses leaves in either direction.
proc tpi::reorder::order_by_arrival {settings} {
  variable chains
  set moved 0
  for {set chain_index 0} {$chain_index < [llength $chains]} {incr chain_index} {
    # the order permutes a chain, so its length holds
    set count [llength [dict get [lindex $chains $chain_index] elements]]
    set position 0
    while {$position < $count} {
      set last $position
      while {[swappable $chain_index $last]} { incr last }
      set next [expr {$last + 1}]
      # the chain's tail stays, since it drives the scan_out port's long wire
      if {$last == $count - 1} { incr last -1 }
      if {$last > $position} {
        incr moved [order_run $settings $chain_index $position $last]
      }
      set position $next
    }
  }
  return $moved
}

proc tpi::reorder::order_run {settings chain_index first last} {
  variable chains
  variable edits
  set elements [dict get [lindex $chains $chain_index] elements]
  set run [lrange $elements $first $last]

  # leaves by mean arrival, latest first
  set members {}
  set arrivals {}
  set leaf_order {}
  foreach element $run {
    lassign [clock_leaf [lindex $element 0]] leaf arrival
    if {![dict exists $members $leaf]} { lappend leaf_order $leaf }
    dict lappend members $leaf $element
    dict lappend arrivals $leaf $arrival
  }
  set ranked {}
  set rank 0
  foreach leaf $leaf_order {
    set values [dict get $arrivals $leaf]
    lappend ranked [list $leaf [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $rank]
    incr rank
  }
  set ordered {}
  foreach item [lsort -real -decreasing -index 1 [lsort -integer -index 2 $ranked]] {
    lappend ordered {*}[dict get $members [lindex $item 0]]
  }
  if {$ordered eq $run} { return 0 }

  # rewire the run's scan inputs, and the element or port after it
  set block [tpi::edit::block]
  set previous [feed $settings $chain_index $first]
  set rewired {}
  foreach element $ordered {
    lappend rewired [list [lindex $element 0] [lindex $element 5] $previous]
    set_input [lindex $element 0] [lindex $element 5] $previous
    set previous [tpi::edit::pin_net [$block findInst [lindex $element 0]] [lindex $element 6]]
  }
  if {$last + 1 < [llength $elements]} {
    set next [lindex $elements [expr {$last + 1}]]
    lappend rewired [list [lindex $next 0] [lindex $next 5] $previous]
    set_input [lindex $next 0] [lindex $next 5] $previous
  } else {
    end_chain $settings $chain_index $previous
  }
  set elements [lreplace $elements $first $last {*}$ordered]
  lset chains $chain_index [dict replace [lindex $chains $chain_index] elements $elements]
  isolate $settings $rewired
  lappend edits [list order "chain [dict get [lindex $chains $chain_index] index]" \
    "[llength $ordered] flops from position $first on [llength $leaf_order] leaves"]
  return [llength $ordered]
}

# A scan input now fed from a flop farther off than twice the displacement
# bound is noted, and isolated once the new order has been timed.
proc tpi::reorder::isolate {settings rewired} {
  variable far
  foreach item $rewired {
    lassign $item inst_name pin
    dict set far $inst_name/$pin [list $inst_name $pin]
  }
}

# every scan input of every chain, in the form of isolate's list
proc tpi::reorder::every_link {} {
  variable chains
  set links {}
  foreach chain $chains {
    foreach element [dict get $chain elements] { lappend links [list [lindex $element 0] [lindex $element 5]] }
  }
  return $links
}

proc tpi::reorder::far_link {settings inst_name pin} {
  set block [tpi::edit::block]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { return NULL }
  set net [tpi::edit::pin_net $inst $pin]
  if {$net eq "NULL"} { return NULL }
  set driver [tpi::edit::driver $net]
  if {$driver eq "NULL"} { return NULL }
  set limit [expr {2 * [tpi::edit::um [dict get $settings max_displacement_um]]}]
  lassign [tpi::edit::iterm_xy $driver] x0 y0
  lassign [tpi::edit::iterm_xy [$inst findITerm $pin]] x1 y1
  if {abs($x1 - $x0) + abs($y1 - $y0) <= $limit} { return NULL }
  return $driver
}

# A far scan input gets a buffer beside the flop that feeds it where the
# long scan wire costs that flop's output its setup margin or load
# allowance. On the full block the ordering with no buffer at all left
# functional setup at -234 ps, through a flop output that drove 27 fF, and
# a buffer on every far link cost 0.9% of the cell area. Returns the number
# of buffers added.
proc tpi::reorder::settle_isolation {settings} {
  variable far
  set margin [dict get $settings setup_margin_ps]
  set ratio [dict get $settings load_ratio]
  set added 0
  dict for {key link} $far {
    lassign $link inst_name pin
    set driver [far_link $settings $inst_name $pin]
    if {$driver eq "NULL" || [string match tpi_buf_* [[$driver getInst] getName]]} { continue }
    set output [[$driver getInst] getName]/[[$driver getMTerm] getName]
    set object [get_pins -quiet $output]
    if {[llength $object] != 1} { error "reorder: pin '$output' is not in the timing graph" }
    set slack [get_property $object slack_max]
    set excess [tpi::edit::load_excess $output $ratio]
    if {(![string is double -strict $slack] || $slack >= $margin) && $excess eq ""} { continue }
    if {[add_delay $settings $inst_name $pin 0 isolate] ne ""} { incr added }
  }
  set far {}
  return $added
}

# the delay cell drives the scan input alone, so the functional loads of the
# launching net see no change; an isolating cell is the smallest buffer
proc tpi::reorder::add_delay {settings inst_name pin size {kind delay}} {
  variable delay_cells
  variable edits
  set block [tpi::edit::block]
  set inst [$block findInst $inst_name]
  set net [tpi::edit::pin_net $inst $pin]
  set name [tpi::edit::next_name tpi_buf]
  if {$kind eq "isolate"} {
    set master [tpi::edit::pick_master [tpi::edit::smallest BUF] R]
  } else {
    set master [tpi::edit::pick_master [lindex $delay_cells $size] R]
  }
  set far [expr {$kind ne "isolate" && [far_link $settings $inst_name $pin] ne "NULL"}]
  set cell [tpi::edit::make_inst $name $master]
  set out [tpi::edit::make_net]
  tpi::edit::connect $cell A $net
  tpi::edit::connect $inst $pin $out
  tpi::edit::connect $cell Y $out
  touch $net
  touch $out

  # beside the driver, so that the net it shares with functional loads stays
  # short and the added wire runs on the scan side; on a far link beside the
  # scan input, so that the buffer or flop ahead drives the long wire. A
  # delay cell with no room there goes to the other end of its link.
  set driver [tpi::edit::driver $net]
  set scan_end [tpi::edit::iterm_xy [$inst findITerm $pin]]
  if {$driver eq "NULL"} {
    set ends [list $scan_end]
  } elseif {![isolating [$driver getInst]] && !$far} {
    set ends [list [tpi::edit::iterm_xy $driver] $scan_end]
  } else {
    set ends [list $scan_end [tpi::edit::iterm_xy $driver]]
  }
  if {$kind eq "isolate"} { set ends [lrange $ends 0 0] }
  set placed 0
  foreach end $ends {
    lassign $end x y
    if {[place_delay $settings $cell $x $y]} { set placed 1; break }
  }
  if {!$placed} {
    tpi::edit::connect $inst $pin $net
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $out
    lappend edits [list unmended $inst_name/$pin "no legal site for a delay cell"]
    return ""
  }
  lappend edits [list $kind $inst_name/$pin $name $master]
  return $cell
}

# A delay cell may stand twice as far off as an inserted point, since the
# functional net that feeds it grows with the distance. On the full block,
# where 450 of them stood 20 to 62 um from their drivers, functional setup
# went from -9 to -262 ps across the reorder.
proc tpi::reorder::place_delay {settings cell x y} {
  set step [tpi::edit::um [dict get $settings max_displacement_um]]
  foreach factor {4 8} {
    if {[tpi::edit::place_near $cell $x $y [expr {$factor * $step}]]} { return 1 }
  }
  return 0
}

proc tpi::reorder::isolating {cell} {
  if {![string match tpi_buf_* [$cell getName]]} { return 0 }
  regsub {_ASAP7_75t_(SL|L|R)$} [[$cell getMaster] getName] {} base
  expr {$base in [dict get $tpi::edit::drive_rows BUF]}
}

# Every cell that insert, stitch or reorder added or replaced, with its kind:
# latch, delay or sized. A replaced site gate keeps its old name, so it is
# found by the mark that insert stored on it.
proc tpi::reorder::tool_cells {} {
  set cells {}
  foreach inst [[tpi::edit::block] getInsts] {
    set name [$inst getName]
    if {[tpi::edit::replaced_master $inst] ne ""} {
      dict set cells $name [list $inst sized]
      continue
    }
    if {![regexp {^tpi_(ff|ctl|cmp|buf|lockup|scan_out)_[0-9]+$} $name -> kind]} { continue }
    if {$kind eq "lockup"} {
      dict set cells $name [list $inst latch]
    } elseif {$kind eq "buf" && [string match HB* [[$inst getMaster] getName]]} {
      dict set cells $name [list $inst delay]
    } else {
      dict set cells $name [list $inst sized]
    }
  }
  return [dict values $cells]
}

# The load rule of insert holds for every cell of the tool with the
# parasitics of the stage. A sized cell over it takes the next drive of its
# row within the bound of its kind, and a lockup latch, whose master the
# chain checks fix, hands its link to an isolating buffer beside it. Returns
# the number of changes.
proc tpi::reorder::grow_loads {settings} {
  variable edits
  set ratio [dict get $settings load_ratio]
  set step [tpi::edit::um [dict get $settings max_displacement_um]]
  set grown 0
  foreach entry [tool_cells] {
    lassign $entry cell kind
    if {$kind eq "delay"} { continue }
    set name [$cell getName]
    foreach iterm [$cell getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} { continue }
      set pin [[$iterm getMTerm] getName]
      if {[tpi::edit::load_excess $name/$pin $ratio] eq ""} { continue }
      if {$kind eq "latch"} {
        set link [latch_link [$iterm getNet]]
        if {$link ne "" && [add_delay $settings {*}$link 0 isolate] ne ""} { incr grown }
        break
      }
      set master [[$cell getMaster] getName]
      set next [tpi::edit::next_drive $master]
      if {$next eq ""} { break }
      lassign [$cell getLocation] x y
      set bound [expr {8 * $step}]
      if {[isolating $cell]} {
        set driver [tpi::edit::driver [tpi::edit::pin_net $cell A]]
        if {$driver ne "NULL"} { lassign [tpi::edit::iterm_xy $driver] x y }
      } elseif {![string match tpi_* $name]} {
        set bound $step
      } elseif {![string match tpi_scan_out_* $name]} {
        set bound [expr {4 * $step}]
      }
      if {![tpi::edit::resize $cell $next $x $y $bound]} { break }
      foreach other [$cell getITerms] { touch [$other getNet] }
      set rows [lsearch -all -exact -index 0 $edits isolate]
      set listed 0
      foreach index $rows {
        if {[lindex $edits $index 2] eq $name} { lset edits $index 3 $next; set listed 1 }
      }
      if {!$listed} { lappend edits [list resize $name "$master to $next"] }
      incr grown
      break
    }
  }
  return $grown
}

# the scan input that a latch's output feeds, as {inst pin}, or "" where it
# feeds no chain element
proc tpi::reorder::latch_link {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set name [[$iterm getInst] getName]
    set place [locate $name]
    if {$place eq ""} { continue }
    set element [element {*}$place]
    if {[[$iterm getMTerm] getName] eq [lindex $element 5]} { return [list $name [lindex $element 5]] }
  }
  return ""
}

# grows cells until none moves, timing each step
proc tpi::reorder::settle_loads {settings stage} {
  while {[grow_loads $settings]} { parasitics $settings $stage }
}

# cells of the tool left over the load rule, one overload row each
proc tpi::reorder::overloads {settings} {
  variable edits
  set ratio [dict get $settings load_ratio]
  foreach entry [tool_cells] {
    lassign $entry cell kind
    set name [$cell getName]
    foreach iterm [$cell getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} { continue }
      set excess [tpi::edit::load_excess $name/[[$iterm getMTerm] getName] $ratio]
      if {$excess ne ""} { lappend edits [list overload $name $excess] }
    }
  }
}

proc tpi::reorder::own_delay {inst_name pin} {
  set net [tpi::edit::pin_net [[tpi::edit::block] findInst $inst_name] $pin]
  set driver [tpi::edit::driver $net]
  if {$driver eq "NULL"} { return "" }
  set cell [$driver getInst]
  if {[string match tpi_buf_* [$cell getName]] && [string match HB* [[$cell getMaster] getName]]} {
    return $cell
  }
  return ""
}

proc tpi::reorder::upsize {settings cell} {
  variable delay_cells
  variable edits
  set master [[$cell getMaster] getName]
  set base [lindex [split $master _] 0]
  set size [lsearch -exact $delay_cells $base]
  if {$size < 0 || $size + 1 >= [llength $delay_cells]} { return 0 }
  set new [tpi::edit::pick_master [lindex $delay_cells [expr {$size + 1}]] [tpi::edit::flavour_of $master]]
  lassign [$cell getLocation] x y
  set connections {}
  foreach iterm [$cell getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set name [$cell getName]
  tpi::edit::release $cell
  odb::dbInst_destroy $cell
  set cell [tpi::edit::make_inst $name $new]
  foreach {pin net} $connections {
    tpi::edit::connect $cell $pin $net
    touch $net
  }
  if {[place_delay $settings $cell $x $y]} {
    lappend edits [list upsize $name $new]
    return 1
  }

  # the larger cell fits nowhere near: the old one goes back to its own site
  odb::dbInst_destroy $cell
  set cell [tpi::edit::make_inst $name $master]
  foreach {pin net} $connections { tpi::edit::connect $cell $pin $net }
  if {![place_delay $settings $cell $x $y]} {
    error "delay cell $name does not fit back at its own site"
  }
  lappend edits [list unmended $name "no legal site for a larger delay cell"]
  return 0
}

# the timer names instances without the database's escapes
proc tpi::reorder::odb_name {name} {
  variable names
  set plain [string map {\\ {}} $name]
  if {[dict exists $names $plain]} { return [dict get $names $plain] }
  return $name
}

# name of the net at a register's clock pin, "" where there is none
proc tpi::reorder::leaf_net {inst_name} {
  set inst [[tpi::edit::block] findInst $inst_name]
  if {$inst eq "NULL"} { return "" }
  set master [[$inst getMaster] getName]
  if {![tpi::liberty::has_cell $master]} { return "" }
  set info [tpi::liberty::cell_info $master]
  if {![dict exists $info clock]} { return "" }
  set net [tpi::edit::pin_net $inst [dict get $info clock]]
  if {$net eq "NULL"} { return "" }
  return [$net getName]
}

# shift-hold margin of a chain element's scan input: hold_margin_leaf_ps
# where the element before it in the chain is clocked from the same net,
# hold_margin_ps otherwise (another net, a lockup latch's other clock, or
# the scan_in port)
proc tpi::reorder::margin_of {settings inst_name} {
  set margin [dict get $settings hold_margin_ps]
  set place [locate $inst_name]
  if {$place eq ""} { return $margin }
  lassign $place chain_index position
  if {$position == 0} { return $margin }
  set net [leaf_net $inst_name]
  if {$net ne "" && $net eq [leaf_net [lindex [element $chain_index [expr {$position - 1}]] 0]]} {
    return [dict get $settings hold_margin_leaf_ps]
  }
  return $margin
}

# scan inputs below their margin: key inst/pin, value {inst pin slack margin}
proc tpi::reorder::short_pins {settings} {
  set result {}
  foreach item [tpi::timing::shift_hold_endpoints] {
    lassign $item pin slack
    if {[regexp {^(.*)/([^/]+)$} $pin -> inst name]} {
      set inst [odb_name $inst]
      set margin [margin_of $settings $inst]
      if {$slack > $margin} { continue }
      dict set result $inst/$name [list $inst $name $slack $margin]
    }
  }
  return $result
}

proc tpi::reorder::mend {settings stage} {
  variable edits

  # at the cts stage, runs follow the clock arrival first; at the route
  # stage every link is judged again on the routed loads
  if {$stage eq "cts"} {
    if {[order_by_arrival $settings]} { parasitics $settings $stage }
  } else {
    isolate $settings [every_link]
  }
  if {[settle_isolation $settings]} { parasitics $settings $stage }
  settle_loads $settings $stage

  # then neighbour swaps, kept only where every touched input improves
  set short [short_pins $settings]
  set trials {}
  set busy {}
  dict for {key item} $short {
    lassign $item inst pin slack
    set place [locate $inst]
    if {$place eq ""} { continue }
    lassign $place chain_index position
    if {![swappable $chain_index $position]} { continue }
    if {[dict exists $busy $chain_index,$position] || [dict exists $busy $chain_index,[expr {$position + 1}]]} { continue }
    dict set busy $chain_index,$position 1
    dict set busy $chain_index,[expr {$position + 1}] 1
    lappend trials [list $chain_index $position $inst $slack]
  }
  foreach trial $trials {
    lassign $trial chain_index position
    swap $settings $chain_index $position
  }
  if {[llength $trials]} {
    parasitics $settings $stage
    set after [short_pins $settings]
    foreach trial $trials {
      lassign $trial chain_index position inst slack
      set elements [dict get [lindex $tpi::reorder::chains $chain_index] elements]
      set worst 1e9
      foreach offset {0 1 2} {
        set item [lindex $elements [expr {$position + $offset}]]
        if {$item eq ""} { continue }
        set key [lindex $item 0]/[lindex $item 5]
        if {[dict exists $after $key]} { set worst [expr {min($worst, [lindex [dict get $after $key] 2])}] }
      }
      if {$worst > $slack} {
        lappend edits [list swap $inst [lindex $elements $position 0]]
      } else {
        swap $settings $chain_index $position
      }
    }
    parasitics $settings $stage
    if {[settle_isolation $settings]} { parasitics $settings $stage }
  }

  # then delay cells, growing each one until the margin is met. A delay
  # cell lengthens a path that the functional and capture SDCs still time
  # for setup at the SI pin, so a pin whose setup slack is short of the
  # setup margin plus the smallest delay cell is left as it is, and a change
  # that leaves the pin below the setup margin is taken back.
  set setup_margin [dict get $settings setup_margin_ps]
  variable smallest_delay_ps
  set held {}
  for {set round 0} {$round < 6} {incr round} {
    set short [short_pins $settings]
    if {[dict size $short] == 0} { break }
    set changed {}
    dict for {key item} $short {
      if {[dict exists $held $key]} { continue }
      lassign $item inst pin slack margin
      if {[locate $inst] eq ""} { continue }
      set room [setup_slack $inst $pin]
      if {$room < $setup_margin + $smallest_delay_ps} {
        dict set held $key 1
        lappend edits [list unmended $inst/$pin [format "setup slack %.1f ps leaves no room for a delay cell" $room]]
        continue
      }
      set cell [own_delay $inst $pin]
      if {$cell ne ""} {
        set name [$cell getName]
        set master [[$cell getMaster] getName]
        if {[upsize $settings $cell]} {
          lappend changed [list $key $inst $pin $name $master]
          continue
        }
      }
      set deficit [expr {$margin - $slack}]
      set size [expr {$deficit > 30 ? 3 : ($deficit > 20 ? 2 : ($deficit > 10 ? 1 : 0))}]
      set cell [add_delay $settings $inst $pin $size]
      if {$cell eq ""} {
        dict set held $key 1
        continue
      }
      lappend changed [list $key $inst $pin [$cell getName] ""]
    }
    if {[llength $changed] == 0} { break }
    parasitics $settings $stage
    set undone 0
    foreach change $changed {
      lassign $change key inst pin name master
      set room [setup_slack $inst $pin]
      if {$room >= $setup_margin} { continue }
      take_back $settings $name $master
      dict set held $key 1
      lappend edits [list taken_back $inst/$pin $name [format "setup slack %.1f ps below the %s ps margin" $room $setup_margin]]
      incr undone
    }
    if {$undone} { parasitics $settings $stage }
    if {[grow_loads $settings]} { parasitics $settings $stage }
  }
  settle_loads $settings $stage
  overloads $settings
  return [short_pins $settings]
}

# The tool's own paths below hold_margin_ps in capture or shift take delay
# cells on the pin that tpi::timing::own_hold_paths names, grown and added
# as in the shift-hold mend, with its setup guard and take-back. Returns the
# own paths still below the margin.
proc tpi::reorder::mend_own_hold {settings stage} {
  variable edits
  variable smallest_delay_ps
  set margin [dict get $settings hold_margin_ps]
  set setup_margin [dict get $settings setup_margin_ps]
  set held {}
  for {set round 0} {$round < 6} {incr round} {
    set changed {}
    foreach item [tpi::timing::own_hold_paths $margin] {
      lassign $item pin slack scene endpoint
      if {$pin eq "" || [dict exists $held $pin]} { continue }
      set inst [tpi::timing::db_name [file dirname $pin]]
      set name [file tail $pin]
      set room [setup_slack [file dirname $pin] $name]
      if {$room < $setup_margin + $smallest_delay_ps} {
        dict set held $pin 1
        lappend edits [list unmended $pin [format "setup slack %.1f ps leaves no room for a delay cell" $room]]
        continue
      }
      set cell [own_delay $inst $name]
      if {$cell ne ""} {
        set cell_name [$cell getName]
        set master [[$cell getMaster] getName]
        if {[upsize $settings $cell]} {
          lappend changed [list $pin $cell_name $master]
          continue
        }
      }
      set deficit [expr {$margin - $slack}]
      set size [expr {$deficit > 30 ? 3 : ($deficit > 20 ? 2 : ($deficit > 10 ? 1 : 0))}]
      set cell [add_delay $settings $inst $name $size capture_delay]
      if {$cell eq ""} {
        dict set held $pin 1
        continue
      }
      lappend changed [list $pin [$cell getName] ""]
    }
    if {[llength $changed] == 0} { break }
    parasitics $settings $stage

    set undone 0
    foreach change $changed {
      lassign $change pin cell_name master
      set room [setup_slack [file dirname $pin] [file tail $pin]]
      if {$room >= $setup_margin} { continue }
      take_back $settings $cell_name $master
      dict set held $pin 1
      lappend edits [list taken_back $pin $cell_name [format "setup slack %.1f ps below the %s ps margin" $room $setup_margin]]
      incr undone
    }
    if {$undone} { parasitics $settings $stage }
  }
  return [tpi::timing::own_hold_paths $margin]
}

# worst setup slack at a pin over the modes at the slow corner, ps. A
# lockup latch borrows time and reports exactly zero at its D pin, so at a
# latch the paths through its output are read, which carry the borrow.
proc tpi::reorder::setup_slack {inst_name pin} {
  set object [get_pins -quiet $inst_name/$pin]
  if {[llength $object] != 1} {
    error "reorder: pin '$inst_name/$pin' is not in the timing graph"
  }
  set how [list -to $object]
  if {[tpi::timing::latch_pin [get_full_name $object]]} {
    set outputs [get_pins -quiet -of_objects [get_cells -of_objects $object] -filter "direction == output"]
    if {[llength $outputs] == 0} { error "reorder: latch of '$inst_name/$pin' has no output in the timing graph" }
    set how [list -through $outputs]
  } elseif {[llength [get_timing_edges -from $object]]} {
    # A pin with an arc through its cell, such as a site gate's control
    # input, ends no path, and -to would find it unconstrained.
    set how [list -through $object]
  }
  set worst $tpi::timing::unconstrained
  foreach mode {func shift capture} {
    foreach end [find_timing_paths {*}$how -scenes [get_scenes ${mode}_slow] -path_delay max] {
      set slack [get_property $end slack]
      if {[string is double -strict $slack]} { set worst [expr {min($worst, $slack)}] }
    }
  }
  return $worst
}

# A new delay cell goes, and its pin is fed as before; a grown one returns to
# its former size at its own site, which the larger cell covered.
proc tpi::reorder::take_back {settings name master} {
  set block [tpi::edit::block]
  set cell [$block findInst $name]
  if {$cell eq "NULL"} { error "reorder: delay cell $name is missing" }
  set in [tpi::edit::pin_net $cell A]
  set out [tpi::edit::pin_net $cell Y]
  if {$master eq ""} {
    set loads {}
    foreach iterm [$out getITerms] {
      if {[$iterm getInst] ne $cell} { lappend loads [list [$iterm getInst] [[$iterm getMTerm] getName]] }
    }
    touch $in
    touch $out
    tpi::edit::release $cell
    odb::dbInst_destroy $cell
    foreach load $loads {
      lassign $load inst pin
      tpi::edit::connect $inst $pin $in
    }
    odb::dbNet_destroy $out
    return
  }
  lassign [$cell getLocation] x y
  tpi::edit::release $cell
  odb::dbInst_destroy $cell
  set cell [tpi::edit::make_inst $name [tpi::edit::pick_master [lindex [split $master _] 0] [tpi::edit::flavour_of $master]]]
  tpi::edit::connect $cell A $in
  tpi::edit::connect $cell Y $out
  touch $in
  touch $out
  if {![place_delay $settings $cell $x $y]} {
    error "reorder: delay cell $name does not fit back at its own site"
  }
}

# route stage: fillers out, edits, wires of touched nets removed, incremental
# global and detailed route, fillers back
proc tpi::reorder::take_fillers {} {
  set masters {}
  foreach inst [[tpi::edit::block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} { dict set masters [$master getName] 1 }
  }
  ::remove_fillers
  return [dict keys $masters]
}

# The floorplan stores the platform's signal and clock layer ranges in the
# block, and the stock global and detailed routes read them from there, so
# the route stage keeps them. A range taken from the guides would start at
# M1, where every pin has a guide.
proc tpi::reorder::routing_layers {} {
  set block [tpi::edit::block]
  set lowest [$block getMinRoutingLayer]
  set highest [$block getMaxRoutingLayer]
  if {$lowest < 1 || $highest < $lowest} {
    tpi::input_error "odb: the routed database stores no routing layer range (set_routing_layers), so the route stage cannot tell its layers"
  }
}

# Every net keeps its guides, and the detailed router starts from the wires
# of the untouched nets. The router can stop on a pin of an untouched net
# whose old wire leaves it no access point (DRT-1231): that net loses its
# wire and the route runs again.
proc tpi::reorder::eco_route {settings fillers} {
  variable touched
  variable edits

  # nothing moved: the routing stands
  if {[dict size $touched] == 0} {
    global_route -end_incremental
    lappend edits [list eco_route "0 nets" "no net touched, routing kept"]
    if {[llength $fillers]} { filler_placement $fillers }
    return
  }
  global_route -end_incremental

  set report [file join [tpi::scratch] eco_drc.[pid].rpt]
  set rerouted {}
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch { detailed_route -droute_end_iter 5 -output_drc $report } message]
    set log [utl::teeStringEnd]
    if {!$failed} { break }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if {[llength $pins] == 0 || $attempt >= 4} {
      error "reorder: detailed routing of the edit stopped: $message"
    }
    foreach {match pin} $pins {
      set net [access_net $pin]
      set name [$net getName]
      if {[dict exists $rerouted $name]} {
        error "reorder: pin $pin of net $name has no access point with its old wire removed"
      }
      if {[dict exists $touched $name]} {
        error "reorder: pin $pin of an edited net has no access point"
      }
      touch $net
      dict set rerouted $name 1
      lappend edits [list reroute $pin $name "no access point with the old wire in place"]
    }
  }
  set violations 0
  if {[file exists $report]} {
    set handle [open $report]
    set violations [regexp -all {violation type} [::read $handle]]
    close $handle
    file delete $report
  }
  lappend edits [list eco_route "[dict size $touched] nets" "$violations routing violations"]
  if {[llength $fillers]} { filler_placement $fillers }
}

# net of a pin named by the router, instance/terminal or a block port
proc tpi::reorder::access_net {pin} {
  set block [tpi::edit::block]
  regsub {^PIN/} $pin {} name
  if {[regexp {^(.*)/([^/]+)$} $name -> inst_name terminal]} {
    set inst [$block findInst $inst_name]
    if {$inst ne "NULL"} {
      set net [tpi::edit::pin_net $inst $terminal]
      if {$net ne "NULL"} { return $net }
    }
  }
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} { return [$bterm getNet] }
  error "reorder: the router names pin '$pin', which is on no net of the database"
}

proc tpi::reorder::run {settings stage context_var} {
  upvar 1 $context_var context
  variable chains
  variable edits
  variable touched
  variable fillers
  variable far
  set edits {}
  set touched {}
  set far {}
  set fillers {}
  set tpi::reorder::stage $stage
  if {[dict get $settings scandef] eq ""} {
    tpi::input_error "settings: reorder needs the scandef key"
  }
  set tpi::timing::clock_tree_built 1
  tpi::load settings context [list tpi::reorder::prepare $settings $stage]
  set chains [tpi::timed scandef { tpi::scandef::read [dict get $settings scandef] }]
  variable names {}
  foreach chain $chains {
    foreach element [dict get $chain elements] {
      dict set names [string map {\\ {}} [lindex $element 0]] [lindex $element 0]
    }
  }

  tpi::edit::build_rows
  set remaining [tpi::timed reorder { mend $settings $stage }]
  set own_remaining [tpi::timed own_hold { mend_own_hold $settings $stage }]
  tpi::insert::check_legal
  if {$stage eq "route"} {
    tpi::timed eco_route { eco_route $settings $fillers }
    tpi::timed parasitics_after { estimate_parasitics -global_routing }
  }
  tpi::timed timing_after { dict set context slack_after [tpi::timing::summary] }

  set report_chains {}
  foreach chain $chains {
    set latches 0
    set partitions {}
    foreach element [dict get $chain elements] {
      if {[lindex $element 1] eq "latch"} { incr latches }
      if {"[lindex $element 2]_[lindex $element 3]" ni $partitions} {
        lappend partitions [lindex $element 2]_[lindex $element 3]
      }
    }
    lappend report_chains [dict create index [dict get $chain index] \
      elements [lmap element [dict get $chain elements] { lrange $element 0 3 }] \
      latches $latches partitions $partitions]
  }
  dict set context chains $report_chains
  dict set context edits $edits
  foreach item [dict values $remaining] {
    lassign $item inst pin slack margin
    dict lappend context refused [list net $inst/$pin kind shift_hold reason SLACK \
      detail [format "shift hold %.1f ps below the %s ps margin after reorder" $slack $margin]]
  }

  foreach item $own_remaining {
    lassign $item pin slack scene endpoint
    dict lappend context refused [list net [expr {$pin eq "" ? $endpoint : $pin}] kind own_hold reason SLACK \
      detail [format "%s hold %.1f ps at %s below the %s ps margin after reorder" \
                $scene $slack $endpoint [dict get $settings hold_margin_ps]]]
  }

  tpi::timed write {
    set design [dict get $settings design]
    write_db [tpi::output $settings $design.$stage.odb]
    write_verilog [tpi::output $settings $design.$stage.v]
    set scandef [tpi::output $settings $design.$stage.scandef]
    tpi::scandef::write $scandef $report_chains
    tpi::scandef::compare $report_chains [tpi::scandef::read $scandef]
  }
  tpi::report::write [tpi::output $settings $design.$stage.report] $context
}

proc tpi::reorder::prepare {settings stage} {
  variable fillers
  propagate_clocks
  if {$stage eq "route"} {
    set fillers [take_fillers]
    routing_layers
    global_route -start_incremental
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}
