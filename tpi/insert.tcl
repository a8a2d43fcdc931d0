namespace eval tpi::edit {
  variable counters
  array set counters {}
  variable rows {}
  variable occupied
  array set occupied {}
  # drives of each gate the tool makes, smallest first
  variable drive_rows {
    AND2 {AND2x2 AND2x4 AND2x6}
    OR2 {OR2x2 OR2x4 OR2x6}
    NAND2 {NAND2xp5 NAND2x1 NAND2x2}
    NOR2 {NOR2xp33 NOR2x1 NOR2x2}
    BUF {BUFx2 BUFx4 BUFx8}
    XOR2 {XOR2xp5 XOR2x1 XOR2x2}
    AND3 {AND3x1 AND3x2 AND3x4}
    OR3 {OR3x1 OR3x2 OR3x4}
    AND4 {AND4x1 AND4x2}
    OR4 {OR4x1 OR4x2}
    NAND3 {NAND3xp33 NAND3x1 NAND3x2}
    NOR3 {NOR3xp33 NOR3x1 NOR3x2}
    NAND4 {NAND4xp25 NAND4xp75}
    NOR4 {NOR4xp25 NOR4xp75}
    SDFH {SDFHx1 SDFHx2 SDFHx3 SDFHx4}
    SDFL {SDFLx1 SDFLx2 SDFLx3 SDFLx4}
  }
  # late derate of the timing modes, applied to slews in the load rule
  variable late_derate 1.05
}

namespace eval tpi::insert {
  variable refused {}
  variable before {}
  variable groups {}
  variable undo
  array set undo {}
  # cell -> {x y bound} of its legalisation, kept for a later resize
  variable anchors {}
}

# object names

proc tpi::edit::block {} {
  return [ord::get_db_block]
}

proc tpi::edit::next_name {prefix} {
  variable counters
  if {![info exists counters($prefix)]} {
    set highest -1
    foreach inst [[block] getInsts] {
      if {[regexp "^${prefix}_(\[0-9\]+)\$" [$inst getName] -> number] && $number > $highest} {
        set highest $number
      }
    }
    foreach net [[block] getNets] {
      if {[regexp "^${prefix}_(\[0-9\]+)\$" [$net getName] -> number] && $number > $highest} {
        set highest $number
      }
    }
    set counters($prefix) [expr {$highest + 1}]
  }
  set name ${prefix}_$counters($prefix)
  incr counters($prefix)
  return $name
}

proc tpi::edit::master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    tpi::input_error "lef: master $name needed for an inserted cell is not in the LEF files"
  }
  return $master
}

proc tpi::edit::have_master {name} {
  if {[[ord::get_db] findMaster $name] eq "NULL"} { return 0 }
  return [expr {[get_lib_cells -quiet */$name] ne ""}]
}

proc tpi::edit::make_inst {name master_name} {
  set inst [odb::dbInst_create [block] [master $master_name] $name]
  if {$inst eq "NULL"} { error "cannot create instance $name" }
  return $inst
}

# A replaced cell keeps its name, so it carries the master that it replaced
# as a property, which the database keeps for the later steps.
proc tpi::edit::mark_replaced {inst old_master} {
  odb::dbStringProperty_create $inst tpi_replaced $old_master
}

proc tpi::edit::replaced_master {inst} {
  set property [odb::dbStringProperty_find $inst tpi_replaced]
  if {$property eq "NULL"} { return "" }
  return [$property getValue]
}

proc tpi::edit::make_net {} {
  return [odb::dbNet_create [block] [next_name tpi_net]]
}

proc tpi::edit::connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "[$inst getName] has no pin $pin" }
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
}

proc tpi::edit::pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { return NULL }
  return [$iterm getNet]
}

# flavour and drive

proc tpi::edit::flavour_of {master_name} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master_name -> flavour]} { return $flavour }
  return R
}

# faster flavours only where their Liberty is loaded, so that an RVT-only run
# never picks an untimed master
proc tpi::edit::pick_master {base flavour} {
  foreach candidate [dict get {SL {SL L R} L {L R} R {R}} $flavour] {
    set name ${base}_ASAP7_75t_$candidate
    if {[have_master $name]} { return $name }
  }
  foreach candidate {R L SL} {
    set name ${base}_ASAP7_75t_$candidate
    if {[have_master $name]} { return $name }
  }
  tpi::input_error "liberty: no master for $base in the Liberty files"
}

proc tpi::edit::flavour_for_slack {slack margin} {
  if {$slack < $margin} { return SL }
  if {$slack < 2 * $margin} { return L }
  return R
}

proc tpi::edit::drive_for_fanout {kind fanout} {
  variable drive_rows
  set sizes [dict get $drive_rows $kind]
  if {$fanout <= 4} { return [lindex $sizes 0] }
  if {$fanout <= 12} { return [lindex $sizes 1] }
  return [lindex $sizes 2]
}

proc tpi::edit::smallest {kind} {
  variable drive_rows
  lindex [dict get $drive_rows $kind] 0
}

# master of the next drive along the row, in the same flavour where its
# Liberty is loaded; "" at the end of the row or for a cell of no row
proc tpi::edit::next_drive {master_name} {
  variable drive_rows
  regsub {_ASAP7_75t_(SL|L|R)$} $master_name {} base
  dict for {kind sizes} $drive_rows {
    set index [lsearch -exact $sizes $base]
    if {$index < 0} { continue }
    set next [lindex $sizes [expr {$index + 1}]]
    if {$next eq "" || [catch {pick_master $next [flavour_of $master_name]} master]} { return "" }
    return $master
  }
  return ""
}

# same cell in a faster flavour whose Liberty is loaded, or "" where the
# cell is already as fast
proc tpi::edit::faster_master {master_name flavour} {
  set rank {R 0 L 1 SL 2}
  set current [dict get $rank [flavour_of $master_name]]
  regsub {_ASAP7_75t_(SL|L|R)$} $master_name {} base
  foreach candidate [dict get {SL {SL L} L {L} R {}} $flavour] {
    if {[dict get $rank $candidate] <= $current} { break }
    if {[have_master ${base}_ASAP7_75t_$candidate]} { return ${base}_ASAP7_75t_$candidate }
  }
  return ""
}

# The load rule of an output pin: its load within ratio of its
# max_capacitance, and the worst slew at the pin and at its loads, raised by
# the late derate, within the smallest max_transition among them. Returns ""
# within the rule, or what is over it.
proc tpi::edit::load_excess {pin_name ratio} {
  variable late_derate
  set pin [get_pins -quiet $pin_name]
  if {[llength $pin] != 1} { error "timing: pin '$pin_name' is not in the timing graph" }
  set master [get_property [get_cells -of_objects $pin] ref_name]
  lassign [tpi::timing::output_load $pin_name] load limit corner
  if {$load > $ratio * $limit} {
    return [tpi::timing::load_detail $pin_name $load $limit $ratio $corner $master]
  }

  set net [get_nets -quiet -of_objects $pin]
  set slew 0.0
  set bound ""
  foreach other [concat $pin [get_pins -quiet -of_objects $net -filter "direction == input"]] {
    set value [get_property $other slew_max]
    if {[string is double -strict $value]} { set slew [expr {max($slew, [sta::time_ui_sta $value])}] }
    set other_master [get_property [get_cells -of_objects $other] ref_name]
    set other_limit [tpi::liberty::max_transition $other_master [get_property $other lib_pin_name]]
    if {$other_limit ne "" && ($bound eq "" || $other_limit < $bound)} { set bound $other_limit }
  }
  if {$bound eq ""} { error "liberty: no max_transition on $pin_name or its loads" }
  set slew [expr {$late_derate * $slew}]
  if {$slew <= $bound} { return "" }
  format "%s slew %.1f ps with the %.2f derate above max_transition %.1f ps on %s" \
    $pin_name [expr {$slew * 1e12}] $late_derate [expr {$bound * 1e12}] $master
}

# Worst setup slack over every scene through the signal pins of a cell, ps,
# its clock pin aside, or unconstrained where no path runs through it. A
# latch borrows time and reads exactly zero at D, so only its output counts.
proc tpi::edit::cell_slack {inst} {
  set master [[$inst getMaster] getName]
  set info [tpi::liberty::cell_info $master]
  set clock [expr {[dict exists $info clock] ? [dict get $info clock] : ""}]
  set latch [expr {[dict get $info kind] eq "latch"}]
  set worst $tpi::timing::unconstrained
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet [$inst getName]]] {
    if {[get_property $pin lib_pin_name] eq $clock} { continue }
    if {$latch && [get_property $pin direction] ne "output"} { continue }
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack]} { set worst [expr {min($worst, $slack)}] }
  }
  return $worst
}

# One step of sizing for a cell the tool added: the next drive of its row
# where an output breaks the load rule, else the flavour of its slack. The
# cell is legalised again near x y within bound. Returns {} where nothing
# changes, {master NAME} after a change, or {error DETAIL} where the load
# rule cannot be met.
proc tpi::edit::size_cell {inst ratio margin x y bound} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} { continue }
    set excess [load_excess $name/[[$iterm getMTerm] getName] $ratio]
    if {$excess eq ""} { continue }
    set next [next_drive $master]
    if {$next eq ""} { return [list error "$excess, the largest drive of its row"] }
    if {![resize $inst $next $x $y $bound]} { return [list error "$excess, no legal site for $next"] }
    return [list master $next]
  }
  set faster [faster_master $master [flavour_for_slack [cell_slack $inst] $margin]]
  if {$faster eq ""} { return {} }
  # flavours share a footprint, so the cell keeps its site
  if {[[master $faster] getWidth] == [[$inst getMaster] getWidth]} {
    if {![$inst swapMaster [master $faster]]} { error "$name cannot take master $faster" }
  } elseif {![resize $inst $faster $x $y $bound]} {
    return {}
  }
  return [list master $faster]
}

proc tpi::edit::fanout {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}

# a net named after a port would clash with it in the written netlist once
# the port leaves, so it is renamed
proc tpi::edit::detach_port {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} { return }
  $bterm disconnect
  if {[$net getName] eq [$bterm getName]} {
    $net rename [next_name tpi_net]
  }
}

proc tpi::edit::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc tpi::edit::driver_port {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return $bterm }
  }
  return NULL
}

proc tpi::edit::find_net {name} {
  set net [[block] findNet $name]
  if {$net eq "NULL"} { error "net $name not found in the database" }
  return $net
}

# geometry

proc tpi::edit::iterm_xy {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc tpi::edit::bterm_xy {bterm} {
  lassign [$bterm getFirstPinLocation] ok x y
  if {!$ok} { return {} }
  return [list $x $y]
}

proc tpi::edit::net_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} { continue }
    lappend points [iterm_xy $iterm]
  }
  foreach bterm [$net getBTerms] {
    set xy [bterm_xy $bterm]
    if {$xy ne ""} { lappend points $xy }
  }
  return $points
}

proc tpi::edit::centroid {points} {
  set count [llength $points]
  if {$count == 0} {
    set box [[block] getCoreArea]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set sx 0
  set sy 0
  foreach xy $points {
    lassign $xy x y
    incr sx $x
    incr sy $y
  }
  return [list [expr {$sx / $count}] [expr {$sy / $count}]]
}

# row occupancy for legalisation

proc tpi::edit::add_interval {row x1 x2} {
  variable occupied
  set list $occupied($row)
  set position [lsearch -bisect -integer -index 0 $list $x1]
  set occupied($row) [linsert $list [expr {$position + 1}] [list $x1 $x2]]
}

proc tpi::edit::remove_interval {row x1 x2} {
  variable occupied
  set position [lsearch -exact $occupied($row) [list $x1 $x2]]
  if {$position >= 0} {
    set occupied($row) [lreplace $occupied($row) $position $position]
  }
}

proc tpi::edit::box_rows {y1 y2} {
  variable rows
  variable row_ys
  variable row_height
  set index [lsearch -bisect -integer $row_ys [expr {$y1 - $row_height + 1}]]
  if {$index < 0} { set index 0 }
  set result {}
  for {set count [llength $rows]} {$index < $count} {incr index} {
    lassign [lindex $rows $index] y x0 site sites orient height
    if {$y >= $y2} { break }
    if {$y + $height > $y1} { lappend result $index }
  }
  return $result
}

proc tpi::edit::occupy_box {x1 y1 x2 y2} {
  foreach row [box_rows $y1 $y2] { add_interval $row $x1 $x2 }
}

proc tpi::edit::occupy {inst} {
  set box [$inst getBBox]
  occupy_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc tpi::edit::release {inst} {
  set box [$inst getBBox]
  foreach row [box_rows [$box yMin] [$box yMax]] {
    remove_interval $row [$box xMin] [$box xMax]
  }
}

# rows split around macros become one row per y, the gaps marked occupied
proc tpi::edit::build_rows {} {
  variable rows
  variable row_ys
  variable occupied
  variable row_height
  array unset occupied
  set spans {}
  foreach row [[block] getRows] {
    lassign [$row getOrigin] x y
    set site [$row getSite]
    set width [$row getSpacing]
    dict lappend spans $y [list $x [expr {$x + $width * [$row getSiteCount]}] $width \
      [$row getOrient] [$site getHeight]]
  }
  set rows {}
  set gaps {}
  foreach y [lsort -integer [dict keys $spans]] {
    set list [lsort -integer -index 0 [dict get $spans $y]]
    lassign [lindex $list 0] x0 end site orient height
    set last_end $end
    set row_gaps {}
    foreach span [lrange $list 1 end] {
      lassign $span start stop
      if {$start > $last_end} { lappend row_gaps [list $last_end $start] }
      set last_end [expr {max($last_end, $stop)}]
    }
    lappend rows [list $y $x0 $site [expr {($last_end - $x0) / $site}] $orient $height]
    lappend gaps $row_gaps
  }
  set row_ys [lmap row $rows { lindex $row 0 }]
  set row_height [lindex $rows 0 5]
  for {set index 0} {$index < [llength $rows]} {incr index} {
    set occupied($index) {}
  }
  array set instances {}
  foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} { continue }
    set box [$inst getBBox]
    foreach row [box_rows [$box yMin] [$box yMax]] {
      lappend instances($row) [list [$box xMin] [$box xMax]]
    }
  }
  foreach blockage [[block] getBlockages] {
    if {[$blockage isSoft]} { continue }
    set box [$blockage getBBox]
    foreach row [box_rows [$box yMin] [$box yMax]] {
      lappend instances($row) [list [$box xMin] [$box xMax]]
    }
  }
  set index 0
  foreach row_gaps $gaps {
    foreach gap $row_gaps { lappend instances($index) $gap }
    incr index
  }
  foreach row [array names instances] {
    set occupied($row) [lsort -integer -index 0 $instances($row)]
  }
}

# nearest free span within max_distance (Manhattan, DB units): {row x cost} or {}
proc tpi::edit::find_spot {width x y max_distance} {
  variable rows
  variable occupied
  set best {}
  set best_cost [expr {$max_distance + 1}]
  set index 0
  foreach row $rows {
    lassign $row row_y x0 site count orient height
    set dy [expr {abs($row_y - $y)}]
    if {$dy >= $best_cost} { incr index; continue }
    set row_end [expr {$x0 + $site * $count}]
    set start $x0
    foreach interval [concat $occupied($index) [list [list $row_end $row_end]]] {
      lassign $interval x1 x2
      set gap_end [expr {min($x1, $row_end)}]
      if {$gap_end - $start >= $width} {
        set want [expr {min(max($x, $start), $gap_end - $width)}]
        set snapped [expr {$x0 + (($want - $x0 + $site / 2) / $site) * $site}]
        if {$snapped < $start} { incr snapped $site }
        if {$snapped + $width > $gap_end} { incr snapped -$site }
        if {$snapped >= $start && $snapped + $width <= $gap_end} {
          set cost [expr {abs($snapped - $x) + $dy}]
          if {$cost < $best_cost} {
            set best_cost $cost
            set best [list $index $snapped $cost]
          }
        }
      }
      if {$x2 > $start} { set start $x2 }
      if {$start - $x > $best_cost} { break }
    }
    incr index
  }
  return $best
}

proc tpi::edit::place_near {inst x y max_distance} {
  variable rows
  set width [[$inst getMaster] getWidth]
  set spot [find_spot $width $x $y $max_distance]
  if {$spot eq ""} { return 0 }
  lassign $spot index left cost
  lassign [lindex $rows $index] row_y x0 site count orient
  $inst setOrient $orient
  $inst setLocation $left $row_y
  $inst setPlacementStatus PLACED
  occupy $inst
  return 1
}

# A cell takes another master in place, keeping its name, connections and
# orientation, and is legalised again near x y. Where no span fits, the old
# master goes back to its own site and 0 is returned.
proc tpi::edit::resize {inst master_name x y max_distance} {
  set old [$inst getMaster]
  lassign [$inst getLocation] old_x old_y
  release $inst
  if {![$inst swapMaster [master $master_name]]} {
    error "[$inst getName] cannot take master $master_name"
  }
  if {[place_near $inst $x $y $max_distance]} { return 1 }
  if {![$inst swapMaster $old]} {
    error "[$inst getName] cannot take back master [$old getName]"
  }
  $inst setLocation $old_x $old_y
  $inst setPlacementStatus PLACED
  occupy $inst
  return 0
}

proc tpi::edit::um {value} {
  return [expr {round($value * [[block] getDbUnitsPerMicron])}]
}

# test-control trees

# every net behind a port through buffers and inverters, the port net first,
# as {net inverted} pairs
proc tpi::edit::tree_nets {port} {
  set bterm [[block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    tpi::input_error "ports: $port is missing from the database"
  }
  set queue [list [list [$bterm getNet] 0]]
  set seen [dict create]
  set result {}
  while {[llength $queue]} {
    lassign [lindex $queue 0] net inverted
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getId]]} { continue }
    dict set seen [$net getId] 1
    lappend result [list $net $inverted]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB|CKBUF)} $master]} {
        set parity $inverted
      } elseif {[regexp {^(INV|CKINV)} $master]} {
        set parity [expr {!$inverted}]
      } else {
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [list [$out getNet] $parity] }
      }
    }
  }
  return $result
}

# Nets that carry a port's own value: the port net first, then every net of
# its tree behind buffers and an even number of inverters. A net behind an
# odd number carries the complement and is never given a load.
proc tpi::edit::distribution {port} {
  set result {}
  foreach item [tree_nets $port] {
    if {![lindex $item 1]} { lappend result [lindex $item 0] }
  }
  return $result
}

proc tpi::edit::estimate_net {net} {
  set timer_net [get_nets -quiet [$net getName]]
  if {[llength $timer_net] != 1} { error "timing: net [$net getName] is not in the timing graph" }
  est::estimate_parasitic_net $timer_net
}

# The pin is tried on each driven net in order of the driver's distance from
# it and stays on the first whose driver then carries at most load_ratio of
# its max_capacitance, with that net's parasitics estimated again. Returns
# the net, or "" with the pin left unconnected.
proc tpi::edit::roomy_net {nets inst pin settings skip} {
  set ratio [dict get $settings load_ratio]
  set iterm [$inst findITerm $pin]
  lassign [iterm_xy $iterm] x y
  set ranked {}
  foreach net $nets {
    set driver [driver $net]
    if {$driver eq "NULL" || [[$driver getInst] getName] in $skip} { continue }
    lassign [iterm_xy $driver] dx dy
    lappend ranked [list [expr {abs($dx - $x) + abs($dy - $y)}] [$net getName] $net $driver]
  }
  foreach candidate [lsort -integer -index 0 [lsort -index 1 $ranked]] {
    lassign $candidate distance name net driver
    connect $inst $pin $net
    estimate_net $net
    if {[driver_fraction $driver] <= $ratio} { return $net }
    $iterm disconnect
    estimate_net $net
  }
  return ""
}

# worst load of a driver over its max_capacitance at either corner
proc tpi::edit::driver_fraction {driver} {
  set name [[$driver getInst] getName]/[[$driver getMTerm] getName]
  lassign [tpi::timing::output_load $name] load limit
  expr {$load / $limit}
}

# New SE and test_mode loads go on a driver of the port's tree with room for
# them, or on a cell of the tool's own beside the pin: a buffer fed from the
# tree, else an inverter fed from a branch that carries the complement, else
# a buffer on the port net. A cell made for one TP-FF group serves that group
# alone, because undoing the group deletes it. Where the port net is the
# whole tree the load goes on it. Returns {net NET cells CELLS output NAME}
# with the cell in CELLS, or {error DETAIL}.
proc tpi::edit::control_load {port inst pin settings owner placer} {
  variable tree_owners
  if {![info exists tree_owners]} { set tree_owners {} }
  set tree [lrange [tree_nets $port] 1 end]
  set port_net [[[block] findBTerm $port] getNet]
  if {[llength $tree] == 0} {
    connect $inst $pin $port_net
    return [list net $port_net cells {}]
  }
  set even {}
  set odd {}
  foreach item $tree {
    lassign $item net inverted
    if {$inverted} { lappend odd $net } else { lappend even $net }
  }
  set skip {}
  if {$owner ne ""} {
    dict for {cell cell_owner} $tree_owners {
      if {$cell_owner ne $owner} { lappend skip $cell }
    }
  }
  set net [roomy_net $even $inst $pin $settings $skip]
  if {$net ne ""} { return [list net $net cells {}] }

  lassign [iterm_xy [$inst findITerm $pin]] x y
  set bound [expr {4 * [um [dict get $settings max_displacement_um]]}]
  foreach {base sources} [list BUF $even INV $odd BUF [list $port_net]] {
    set master [pick_master [expr {$base eq "BUF" ? [smallest BUF] : "INVx2"}] R]
    set name [next_name tpi_tree]
    set cell [make_inst $name $master]
    if {![{*}$placer $cell $x $y $bound]} {
      odb::dbInst_destroy $cell
      return [list error "no legal site for a $port buffer near [$inst getName]"]
    }
    set source [expr {[lindex $sources 0] eq $port_net ? $port_net : [roomy_net $sources $cell A $settings $skip]}]
    if {$source ne ""} { break }
    release $cell
    odb::dbInst_destroy $cell
  }
  connect $cell A $source
  set out [make_net]
  connect $cell Y $out
  connect $inst $pin $out
  dict set tree_owners $name $owner
  return [list net $out cells [list [list $name $master]] output [$out getName]]
}

# source net of a clock, ahead of any gate
proc tpi::edit::clock_net {clock} {
  set object [get_clocks -quiet $clock]
  if {$object eq ""} { tpi::input_error "sdc_func: clock $clock is not defined" }
  foreach source [get_property $object sources] {
    set name [get_full_name $source]
    set bterm [[block] findBTerm $name]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} { return [$bterm getNet] }
    if {[regexp {^(.*)/([^/]+)$} $name -> inst_name pin]} {
      set inst [[block] findInst $inst_name]
      if {$inst ne "NULL" && [pin_net $inst $pin] ne "NULL"} { return [pin_net $inst $pin] }
    }
  }
  tpi::input_error "sdc_func: clock $clock has no source net in the database"
}

# undo records

proc tpi::insert::record {group action} {
  variable undo
  lappend undo($group) $action
}

proc tpi::insert::undo_group {group} {
  variable undo
  if {![info exists undo($group)]} { return }
  foreach action [lreverse $undo($group)] {
    set block [tpi::edit::block]
    switch -- [lindex $action 0] {
      delete_inst {
        set inst [$block findInst [lindex $action 1]]
        if {$inst ne "NULL"} {
          if {[$inst getPlacementStatus] ni {NONE UNPLACED}} { tpi::edit::release $inst }
          odb::dbInst_destroy $inst
        }
      }
      delete_net {
        set net [$block findNet [lindex $action 1]]
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
      }
      reconnect {
        lassign $action - inst_name pin net_name
        tpi::edit::connect [$block findInst $inst_name] $pin [$block findNet $net_name]
      }
      reconnect_port {
        lassign $action - port net_name
        set bterm [$block findBTerm $port]
        tpi::edit::detach_port $bterm
        $bterm connect [$block findNet $net_name]
      }
      restore {
        lassign $action - name master_name x y orient connections
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
          tpi::edit::release $inst
          odb::dbInst_destroy $inst
        }
        set inst [tpi::edit::make_inst $name $master_name]
        foreach {pin net_name} $connections {
          tpi::edit::connect $inst $pin [$block findNet $net_name]
        }
        if {![tpi::edit::place_near $inst $x $y [expr {10 * [tpi::edit::um 1]}]]} {
          error "cannot restore $name near its original place"
        }
      }
    }
  }
  unset undo($group)
}

# site edits

proc tpi::insert::replaceable_master {master} {
  if {[regexp {^INV(xp33|xp67|x1|x2)_} $master]} { return INV }
  if {[regexp {^BUF(x2|x3)_} $master]} { return BUF }
  return ""
}

# a buffer or inverter on an input port's net is the port's own and stays
proc tpi::insert::replaceable {inst} {
  if {[$inst isDoNotTouch]} { return "" }
  set input [tpi::edit::pin_net $inst A]
  if {$input ne "NULL" && [tpi::edit::driver_port $input] ne "NULL"} { return "" }
  replaceable_master [[$inst getMaster] getName]
}

proc tpi::insert::place {inst x y max_distance} {
  variable anchors
  if {![tpi::edit::place_near $inst $x $y $max_distance]} { return 0 }
  dict set anchors [$inst getName] [list $x $y $max_distance]
  return 1
}

# "or" sites take AND2(test_mode, QN), "and" sites NAND2(test_mode, QN)
proc tpi::insert::site_polarity {net_name kind} {
  set net [tpi::edit::find_net $net_name]
  set driver [tpi::edit::driver $net]
  set type ""
  if {$driver ne "NULL"} { set type [replaceable [$driver getInst]] }
  if {$type eq "INV"} {
    return [expr {$kind eq "c0" ? "or" : "and"}]
  }
  return [expr {$kind eq "c0" ? "and" : "or"}]
}

proc tpi::insert::control_site {group net_name kind control settings} {
  set block [tpi::edit::block]
  set net [tpi::edit::find_net $net_name]
  set slack [site_setup $net_name]
  set flavour [tpi::edit::flavour_for_slack $slack [dict get $settings setup_margin_ps]]
  set fanout [tpi::edit::fanout $net]
  set driver [tpi::edit::driver $net]
  set type ""
  if {$driver ne "NULL"} { set type [replaceable [$driver getInst]] }
  set max_distance [tpi::edit::um [dict get $settings max_displacement_um]]

  if {$type ne ""} {
    set old [$driver getInst]
    set name [$old getName]
    set old_master [[$old getMaster] getName]
    lassign [$old getLocation] x y
    set orient [$old getOrient]
    set connections {}
    foreach iterm [$old getITerms] {
      if {[$iterm getNet] ne "NULL" && ([$iterm getSigType] ni {POWER GROUND})} {
        lappend connections [[$iterm getMTerm] getName] [[$iterm getNet] getName]
      }
    }
    set input [tpi::edit::pin_net $old A]
    set base [expr {$type eq "INV" ? ($kind eq "c0" ? "NOR2" : "NAND2") : ($kind eq "c0" ? "AND2" : "OR2")}]
    if {[tpi::edit::flavour_of $old_master] eq "L" && $flavour eq "R"} { set flavour L }
    if {[tpi::edit::flavour_of $old_master] eq "SL"} { set flavour SL }
    set master [tpi::edit::pick_master [tpi::edit::drive_for_fanout $base $fanout] $flavour]
    tpi::edit::release $old
    odb::dbInst_destroy $old
    record $group [list restore $name $old_master $x $y $orient $connections]
    set inst [tpi::edit::make_inst $name $master]
    tpi::edit::mark_replaced $inst $old_master
    tpi::edit::connect $inst A $input
    tpi::edit::connect $inst B $control
    tpi::edit::connect $inst Y $net
    if {![place $inst $x $y $max_distance]} {
      return [list error "no legal site within max_displacement_um of $name"]
    }
    return [list cells [list [list $name $master]] replaced $name]
  }

  # inserted gate: the driver moves to a new net so that every load, port
  # and the net name stay on the controlled side
  set base [expr {$kind eq "c0" ? "AND2" : "OR2"}]
  set master [tpi::edit::pick_master [tpi::edit::drive_for_fanout $base $fanout] $flavour]
  set name [tpi::edit::next_name tpi_ctl]
  set inst [tpi::edit::make_inst $name $master]
  record $group [list delete_inst $name]
  set source [tpi::edit::make_net]
  record $group [list delete_net [$source getName]]
  if {$driver ne "NULL" && ![[$driver getInst] isDoNotTouch]} {
    set driver_inst [$driver getInst]
    set driver_pin [[$driver getMTerm] getName]
    record $group [list reconnect [$driver_inst getName] $driver_pin $net_name]
    tpi::edit::connect $driver_inst $driver_pin $source
    tpi::edit::connect $inst A $source
    tpi::edit::connect $inst B $control
    tpi::edit::connect $inst Y $net
  } else {
    # driven by an input port or a dont_touch cell: the loads move instead
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set load [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      record $group [list reconnect [$load getName] $pin $net_name]
      $iterm disconnect
      $iterm connect $source
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { continue }
      record $group [list reconnect_port [$bterm getName] $net_name]
      tpi::edit::detach_port $bterm
      $bterm connect $source
    }
    tpi::edit::connect $inst A $net
    tpi::edit::connect $inst B $control
    tpi::edit::connect $inst Y $source
  }
  lassign [tpi::edit::centroid [concat [tpi::edit::net_points $net] [tpi::edit::net_points $source]]] x y
  if {![place $inst $x $y [expr {4 * $max_distance}]]} {
    return [list error "no legal site near the pins of $net_name"]
  }
  return [list cells [list [list $name $master]]]
}

proc tpi::insert::observe_tap {group net_name settings} {
  set net [tpi::edit::find_net $net_name]
  set slack [site_setup $net_name]
  set margin [dict get $settings setup_margin_ps]
  if {$slack >= 2 * $margin && [tpi::edit::fanout $net] < 8} {
    return [list net $net cells {}]
  }
  set name [tpi::edit::next_name tpi_buf]
  set master [tpi::edit::pick_master [tpi::edit::smallest BUF] [tpi::edit::flavour_for_slack $slack $margin]]
  set inst [tpi::edit::make_inst $name $master]
  record $group [list delete_inst $name]
  set tap [tpi::edit::make_net]
  record $group [list delete_net [$tap getName]]
  tpi::edit::connect $inst A $net
  tpi::edit::connect $inst Y $tap
  lassign [tpi::edit::centroid [tpi::edit::net_points $net]] x y
  if {![place $inst $x $y [expr {4 * [tpi::edit::um [dict get $settings max_displacement_um]]}]]} {
    return [list error "no legal site for the tap buffer of $net_name"]
  }
  return [list net $tap cells [list [list $name $master]]]
}

# compactor trees
proc tpi::insert::compactor {group nets type settings} {
  set cells {}
  set max_distance [expr {4 * [tpi::edit::um [dict get $settings max_displacement_um]]}]
  if {$type ni {xor nand nor}} { set type xor }
  while {[llength $nets] > 1} {
    set next {}
    if {$type eq "xor"} {
      set width 2
    } else {
      set width 4
    }
    if {$type ne "xor" && [llength $nets] <= 4} {
      set master_base [tpi::edit::smallest [string toupper $type][llength $nets]]
      set groups [list $nets]
      set final 1
    } else {
      set groups {}
      for {set index 0} {$index < [llength $nets]} {incr index $width} {
        lappend groups [lrange $nets $index [expr {$index + $width - 1}]]
      }
      set final 0
    }
    foreach inputs $groups {
      if {[llength $inputs] == 1} {
        lappend next [lindex $inputs 0]
        continue
      }
      if {$final} {
        set base $master_base
      } elseif {$type eq "xor"} {
        set base [tpi::edit::smallest XOR2]
      } else {
        set base [tpi::edit::smallest [dict get {nand AND nor OR} $type][llength $inputs]]
      }
      set master [tpi::edit::pick_master $base R]
      set name [tpi::edit::next_name tpi_cmp]
      set inst [tpi::edit::make_inst $name $master]
      record $group [list delete_inst $name]
      set out [tpi::edit::make_net]
      record $group [list delete_net [$out getName]]
      set points {}
      foreach pin {A B C D} net $inputs {
        if {$net eq ""} { break }
        tpi::edit::connect $inst $pin $net
        lappend points {*}[tpi::edit::net_points $net]
      }
      tpi::edit::connect $inst Y $out
      lassign [tpi::edit::centroid $points] x y
      if {![place $inst $x $y $max_distance]} {
        return [list error "no legal site for compactor $name"]
      }
      lappend cells [list $name $master]
      lappend next $out
    }
    set nets $next
  }
  return [list net [lindex $nets 0] cells $cells]
}

# a group's SE or test_mode load, with undo records for a buffer made for it
proc tpi::insert::control_input {group inst pin port settings} {
  set result [tpi::edit::control_load $port $inst $pin $settings $group tpi::insert::place]
  foreach cell [expr {[dict exists $result cells] ? [dict get $result cells] : {}}] {
    record $group [list delete_inst [lindex $cell 0]]
    record $group [list delete_net [dict get $result output]]
  }
  return $result
}

# one TP-FF group
proc tpi::insert::build_group {name settings} {
  variable groups
  set group [dict get $groups $name]
  set tpff [dict get $group tpff]
  set points [dict get $group points]
  set block [tpi::edit::block]
  set max_distance [expr {4 * [tpi::edit::um [dict get $settings max_displacement_um]]}]

  set edge [dict get $tpff edge]
  set master [tpi::edit::pick_master [expr {$edge eq "fall" ? "SDFLx1" : "SDFHx1"}] R]
  set flop [tpi::edit::make_inst $name $master]
  record $name [list delete_inst $name]
  set qn [tpi::edit::make_net]
  record $name [list delete_net [$qn getName]]
  tpi::edit::connect $flop QN $qn
  tpi::edit::connect $flop CLK [tpi::edit::clock_net [dict get $tpff clock]]

  set site_points {}
  foreach point $points {
    set net [tpi::edit::find_net [dict get $point net]]
    lappend site_points {*}[tpi::edit::net_points $net]
  }
  lassign [tpi::edit::centroid $site_points] x y
  if {![place $flop $x $y $max_distance]} {
    return [list error "no legal site for $name"]
  }
  set tree [control_input $name $flop SE [dict get $settings scan_enable] $settings]
  if {[dict exists $tree error]} { return $tree }

  # one control gate per polarity served
  set polarities {}
  foreach point $points {
    if {[dict get $point kind] ne "obs"} {
      dict set polarities [dict get $point net] [site_polarity [dict get $point net] [dict get $point kind]]
    }
  }
  set controls {}
  set tpff_cells [list [list $name $master] {*}[dict get $tree cells]]
  foreach point $points {
    if {[dict get $point kind] eq "obs"} { continue }
    set polarity [dict get $polarities [dict get $point net]]
    if {[dict exists $controls $polarity]} { continue }
    set gate_master [tpi::edit::pick_master [tpi::edit::smallest [expr {$polarity eq "or" ? "AND2" : "NAND2"}]] R]
    set gate_name [tpi::edit::next_name tpi_ctl]
    set gate [tpi::edit::make_inst $gate_name $gate_master]
    record $name [list delete_inst $gate_name]
    set out [tpi::edit::make_net]
    record $name [list delete_net [$out getName]]
    tpi::edit::connect $gate B $qn
    tpi::edit::connect $gate Y $out
    set gate_points {}
    foreach other $points {
      if {[dict get $other kind] ne "obs" && [dict get $polarities [dict get $other net]] eq $polarity} {
        lappend gate_points {*}[tpi::edit::net_points [tpi::edit::find_net [dict get $other net]]]
      }
    }
    lassign [tpi::edit::centroid [concat $gate_points [tpi::edit::net_points $qn]]] gx gy
    if {![place $gate $gx $gy $max_distance]} {
      return [list error "no legal site for control gate $gate_name"]
    }
    set tree [control_input $name $gate A [dict get $settings test_mode] $settings]
    if {[dict exists $tree error]} { return $tree }
    dict set controls $polarity $out
    lappend tpff_cells [list $gate_name $gate_master] {*}[dict get $tree cells]
  }

  set inserted {}
  set taps {}
  foreach point $points {
    set net_name [dict get $point net]
    set kind [dict get $point kind]
    if {$kind eq "obs"} {
      set tap [observe_tap $name $net_name $settings]
      if {[dict exists $tap error]} { return $tap }
      lappend taps [dict get $tap net]
      lappend inserted [list net $net_name kind $kind tpff $name cells [dict get $tap cells]]
      continue
    }
    set control [dict get $controls [dict get $polarities $net_name]]
    set result [control_site $name $net_name $kind $control $settings]
    if {[dict exists $result error]} { return $result }
    lappend inserted [list net $net_name kind $kind tpff $name cells [dict get $result cells]]
  }

  if {[llength $taps]} {
    set result [compactor $name $taps [dict get $tpff compactor] $settings]
    if {[dict exists $result error]} { return $result }
    lappend tpff_cells {*}[dict get $result cells]
    tpi::edit::connect $flop D [dict get $result net]
  } else {
    # a controlling TP-FF with nothing to observe toggles on its own QN
    tpi::edit::connect $flop D $qn
  }
  return [list inserted $inserted tpff_cells $tpff_cells]
}

# Every cell that a group added or replaced, its TP-FF included, is sized by
# size_cell at the spot it was first legalised from, within the same bound.
# Returns {grown COUNT result RESULT} with the group's result naming the new
# masters, or {error DETAIL}.
proc tpi::insert::grow_loads {result settings} {
  variable anchors
  set ratio [dict get $settings load_ratio]
  set margin [dict get $settings setup_margin_ps]
  set block [tpi::edit::block]
  set cells {}
  foreach cell [dict get $result tpff_cells] { lappend cells [lindex $cell 0] }
  foreach point [dict get $result inserted] {
    foreach cell [dict get $point cells] { lappend cells [lindex $cell 0] }
  }
  set grown 0
  foreach name $cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "insert: cell $name is missing from the database" }
    lassign [dict get $anchors $name] x y bound
    set outcome [tpi::edit::size_cell $inst $ratio $margin $x $y $bound]
    if {[dict exists $outcome error]} { return $outcome }
    if {[dict exists $outcome master]} {
      set result [remaster $result $name [dict get $outcome master]]
      incr grown
    }
  }
  return [list grown $grown result $result]
}

# a group's result with one cell's master replaced
proc tpi::insert::remaster {result name master} {
  set cells {}
  foreach cell [dict get $result tpff_cells] {
    if {[lindex $cell 0] eq $name} { lset cell 1 $master }
    lappend cells $cell
  }
  dict set result tpff_cells $cells
  set points {}
  foreach point [dict get $result inserted] {
    set cells {}
    foreach cell [dict get $point cells] {
      if {[lindex $cell 0] eq $name} { lset cell 1 $master }
      lappend cells $cell
    }
    dict set point cells $cells
    lappend points $point
  }
  dict set result inserted $points
  return $result
}

# slack from before the edits, so that building a group never waits on the timer
proc tpi::insert::site_setup {net_name} {
  variable before
  if {[dict exists $before $net_name setup_slow]} { return [dict get $before $net_name setup_slow] }
  return [tpi::timing::check_slack $net_name setup_slow]
}

proc tpi::insert::untouchable {net_name kind} {
  set net [tpi::edit::find_net $net_name]
  if {[$net isDoNotTouch]} { return "net is dont_touch" }
  if {$kind eq "obs"} { return "" }
  set driver [tpi::edit::driver $net]
  if {$driver ne "NULL" && ![[$driver getInst] isDoNotTouch]} { return "" }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] isDoNotTouch]} {
      return "driver and load [[$iterm getInst] getName] are dont_touch"
    }
  }
  return ""
}

# The driver pin's worst slack over every scene bounds each check through
# the net, so a path search runs only where that bound does not pass. A hold
# check fails where it is negative and worse than before the edit.
proc tpi::insert::point_fails {net before settings} {
  set margin [dict get $settings setup_margin_ps]
  set quick [tpi::timing::net_driver_slack $net]
  set quick_setup [expr {[llength $quick] == 2 ? [lindex $quick 0] : -1e9}]
  set quick_hold [expr {[llength $quick] == 2 ? [lindex $quick 1] : -1e9}]
  set reasons {}
  if {$quick_setup < $margin} {
    set setup [tpi::timing::check_slack $net setup_slow]
    if {$setup < $margin} {
      lappend reasons [format "setup_slow %.1f ps below the %s ps margin" $setup $margin]
    }
  }
  if {$quick_hold < 0} {
    foreach check $tpi::timing::hold_checks {
      set value [tpi::timing::check_slack $net $check]
      set old [expr {[dict exists $before $check] ? [dict get $before $check] : 0}]
      if {$value < 0 && $value < $old} {
        lappend reasons [format "%s %.1f ps" $check $value]
      }
    }
  }
  return [join $reasons ", "]
}

# slack of a site before the edits: setup at the slow corner, and each hold
# check only where the driver pin's worst hold slack is negative
proc tpi::insert::before_edit {net} {
  set result [dict create setup_slow [tpi::timing::check_slack $net setup_slow]]
  set quick [tpi::timing::net_driver_slack $net]
  if {[llength $quick] == 2 && [lindex $quick 1] >= 0} { return $result }
  foreach check $tpi::timing::hold_checks {
    dict set result $check [tpi::timing::check_slack $net $check]
  }
  return $result
}

# own paths in capture and shift

# A delay cell on one pin of a group's own path, placed beside the pin and
# removed with its group. Returns the cell, or "" where no site is free.
proc tpi::insert::hold_delay {group inst_name pin size settings} {
  variable hold_cells
  set inst [[tpi::edit::block] findInst $inst_name]
  set net [tpi::edit::pin_net $inst $pin]
  set name [tpi::edit::next_name tpi_buf]
  set master [tpi::edit::pick_master [lindex $tpi::reorder::delay_cells $size] R]
  set cell [tpi::edit::make_inst $name $master]
  set out [tpi::edit::make_net]
  tpi::edit::connect $cell A $net
  tpi::edit::connect $inst $pin $out
  tpi::edit::connect $cell Y $out
  set actions [list [list delete_inst $name] [list delete_net [$out getName]] \
                 [list reconnect $inst_name $pin [$net getName]]]
  foreach action $actions { record $group $action }
  dict set hold_cells $name [list group $group pin $inst_name/$pin actions $actions]
  lassign [tpi::edit::iterm_xy [$inst findITerm $pin]] x y
  if {![place $cell $x $y [expr {4 * [tpi::edit::um [dict get $settings max_displacement_um]]}]]} {
    drop_hold_delay $name
    return ""
  }
  return $cell
}

# takes a cell of hold_delay out again, with its undo records
proc tpi::insert::drop_hold_delay {name} {
  variable undo
  variable hold_cells
  set block [tpi::edit::block]
  set cell [$block findInst $name]
  set in [tpi::edit::pin_net $cell A]
  set out [tpi::edit::pin_net $cell Y]
  set loads {}
  foreach iterm [$out getITerms] {
    if {[$iterm getInst] ne $cell} { lappend loads [list [$iterm getInst] [[$iterm getMTerm] getName]] }
  }
  if {[$cell getPlacementStatus] ni {NONE UNPLACED}} { tpi::edit::release $cell }
  odb::dbInst_destroy $cell
  foreach load $loads {
    lassign $load inst pin
    tpi::edit::connect $inst $pin $in
  }
  odb::dbNet_destroy $out
  set group [dict get $hold_cells $name group]
  set actions [dict get $hold_cells $name actions]
  set undo($group) [lmap action $undo($group) {
    if {$action in $actions} { continue }
    set action
  }]
  dict unset hold_cells $name
}

# The tool's own paths below zero hold in capture or shift take a delay
# cell on the pin that tpi::timing::own_hold_paths names, grown one size a
# round and followed by a further cell once it is HB4xp67 or has no room to
# grow. A pin whose setup room is short of the setup margin and the cell's
# delay is left alone, and a change that leaves it below the setup margin is
# taken back, so that the point check after insertion decides.
proc tpi::insert::mend_own_hold {settings} {
  variable groups
  variable anchors
  variable hold_notes
  set hold_held {}
  set setup_margin [dict get $settings setup_margin_ps]
  set delay_cells $tpi::reorder::delay_cells
  for {set round 0} {$round < 6} {incr round} {
    set changed {}
    foreach item [tpi::timing::own_hold_paths 0.0] {
      lassign $item pin slack scene endpoint tpff
      if {$pin eq "" || [dict exists $hold_held $pin] || ![dict exists $groups $tpff]} { continue }
      set inst_name [tpi::timing::db_name [file dirname $pin]]
      set pin_name [file tail $pin]
      set inst [[tpi::edit::block] findInst $inst_name]
      set driver [tpi::edit::driver [tpi::edit::pin_net $inst $pin_name]]
      set own ""
      if {$driver ne "NULL" && [dict exists $tpi::insert::hold_cells [[$driver getInst] getName]]} {
        set own [$driver getInst]
      }
      set size [llength $delay_cells]
      if {$own ne ""} {
        set old [[$own getMaster] getName]
        set size [expr {[lsearch -exact $delay_cells [lindex [split $old _] 0]] + 1}]
      }
      set room [tpi::reorder::setup_slack [file dirname $pin] $pin_name]
      set no_room [format "setup slack %.1f ps leaves no room for a delay cell" $room]

      # grow the last delay cell on the pin
      if {$size < [llength $delay_cells]} {
        if {$room < $setup_margin + ($size + 1) * $tpi::reorder::smallest_delay_ps} {
          dict set hold_held $pin $no_room
          continue
        }
        set name [$own getName]
        lassign [dict get $anchors $name] x y bound
        set new [tpi::edit::pick_master [lindex $delay_cells $size] R]
        if {[tpi::edit::resize $own $new $x $y $bound]} {
          lappend changed [list $pin $tpff $name $old]
          continue
        }
      }

      # else a further cell, chosen by the deficit
      set deficit [expr {-$slack}]
      set size [expr {$deficit > 30 ? 3 : ($deficit > 20 ? 2 : ($deficit > 10 ? 1 : 0))}]
      if {$room < $setup_margin + ($size + 1) * $tpi::reorder::smallest_delay_ps} {
        dict set hold_held $pin $no_room
        continue
      }
      set cell [hold_delay $tpff $inst_name $pin_name $size $settings]
      if {$cell eq ""} {
        dict set hold_held $pin "no legal site for a delay cell"
        continue
      }
      lappend changed [list $pin $tpff [$cell getName] ""]
    }
    if {[llength $changed] == 0} { break }
    estimate_parasitics -placement

    set undone 0
    foreach change $changed {
      lassign $change pin tpff name old
      set room [tpi::reorder::setup_slack [file dirname $pin] [file tail $pin]]
      if {$room >= $setup_margin} { continue }
      set cell [[tpi::edit::block] findInst $name]
      if {$old eq ""} {
        drop_hold_delay $name
      } else {
        lassign [dict get $anchors $name] x y bound
        tpi::edit::resize $cell $old $x $y $bound
      }
      dict set hold_held $pin [format "setup slack %.1f ps below the %s ps margin" $room $setup_margin]
      incr undone
    }
    if {$undone} { estimate_parasitics -placement }
  }
  dict for {pin reason} $hold_held { dict set hold_notes $pin $reason }
}

# edits rows of the delay cells left in the database, and of the own paths
# still below zero hold
proc tpi::insert::hold_rows {} {
  variable hold_cells
  variable hold_notes
  set rows {}
  set block [tpi::edit::block]
  dict for {name facts} $hold_cells {
    set cell [$block findInst $name]
    if {$cell eq "NULL"} { continue }
    lappend rows [list capture_delay [dict get $facts pin] $name [[$cell getMaster] getName]]
  }
  foreach item [tpi::timing::own_hold_paths 0.0] {
    lassign $item pin slack scene endpoint
    if {$pin eq ""} {
      set reason "no pin of the tool to mend at"
    } elseif {[dict exists $hold_notes $pin]} {
      set reason [dict get $hold_notes $pin]
    } else {
      set reason "still short after the last round"
    }
    lappend rows [list unmended [expr {$pin eq "" ? $endpoint : $pin}] \
      [format "%s hold %.1f ps at %s, %s" $scene $slack $endpoint $reason]]
  }
  return $rows
}

proc tpi::insert::run {settings selection} {
  variable refused
  variable groups
  variable undo
  variable anchors
  set refused {}
  set groups {}
  set anchors {}
  array unset undo
  variable hold_cells {}
  variable hold_notes {}
  tpi::edit::build_rows

  variable before
  set before {}
  foreach point [dict get $selection points] {
    set net [dict get $point net]
    if {![dict exists $before $net]} {
      dict set before $net [before_edit $net]
    }
  }
  foreach tpff [dict get $selection tpffs] {
    set name [dict get $tpff name]
    set members {}
    foreach point [dict get $selection points] {
      if {[dict get $point tpff] ne $name} { continue }
      set blocked [untouchable [dict get $point net] [dict get $point kind]]
      if {$blocked ne ""} {
        lappend refused [list net [dict get $point net] kind [dict get $point kind] \
          reason DONTTOUCH detail $blocked]
        continue
      }
      lappend members $point
    }
    if {[llength $members]} {
      dict set groups $name [dict create tpff $tpff points $members]
    }
  }

  # A group that lost a point is rebuilt without it, and a group one of whose
  # cells took a larger drive is timed again as it stands. Only these groups
  # are timed in a round, which keeps the timer calls near one per point.
  set results {}
  set pending [dict keys $groups]
  set grown {}
  set builds 0
  set stale 0
  while {[llength $pending] || [llength $grown]} {
    set built {}
    if {[llength $pending]} { incr builds }
    foreach name $pending {
      set result [build_group $name $settings]
      if {[dict exists $result error]} {
        undo_group $name
        foreach point [dict get $groups $name points] {
          lappend refused [list net [dict get $point net] kind [dict get $point kind] \
            reason LEGAL detail [dict get $result error]]
        }
        dict unset groups $name
        continue
      }
      dict set results $name $result
      lappend built $name
    }
    estimate_parasitics -placement
    mend_own_hold $settings
    set stale 0
    set timed [concat $built $grown]
    set pending {}
    set grown {}
    foreach name $timed {
      # sizing first, since a larger drive or a faster flavour changes the
      # slack that decides the points
      set outcome [grow_loads [dict get $results $name] $settings]
      if {[dict exists $outcome error]} {
        undo_group $name
        set stale 1
        dict unset results $name
        foreach point [dict get $groups $name points] {
          lappend refused [list net [dict get $point net] kind [dict get $point kind] \
            reason LOAD detail [dict get $outcome error]]
        }
        dict unset groups $name
        continue
      }
      if {[dict get $outcome grown]} {
        dict set results $name [dict get $outcome result]
        lappend grown $name
        continue
      }

      set keep {}
      set dropped 0
      foreach point [dict get $groups $name points] {
        set net [dict get $point net]
        set failure [point_fails $net [dict get $before $net] $settings]
        if {$failure eq ""} {
          lappend keep $point
        } else {
          lappend refused [list net $net kind [dict get $point kind] reason SLACK \
            detail "after insertion: $failure"]
          set dropped 1
        }
      }
      if {$dropped} {
        undo_group $name
        set stale 1
        dict unset results $name
        if {[llength $keep] && $builds < 3} {
          dict set groups $name points $keep
          lappend pending $name
          continue
        }
        foreach point $keep {
          lappend refused [list net [dict get $point net] kind [dict get $point kind] reason SLACK \
            detail "still failing after three rebuilds of $name"]
        }
        dict unset groups $name
      }
    }
  }
  if {$stale} { estimate_parasitics -placement }

  set inserted {}
  variable tpff_cells
  set tpff_cells {}
  foreach name [dict keys $results] {
    lappend inserted {*}[dict get $results $name inserted]
    dict set tpff_cells $name [list clock [dict get $groups $name tpff clock] \
      edge [dict get $groups $name tpff edge] cells [dict get $results $name tpff_cells]]
  }
  tpi::insert::check_legal
  return $inserted
}

proc tpi::insert::check_legal {} {
  if {[catch {check_placement} message]} {
    error "placement after insertion is not legal: $message"
  }
}
