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
  }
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

# distribution nets of a port: the port net and every net reached through buffers

proc tpi::edit::distribution {port} {
  set bterm [[block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    tpi::input_error "ports: $port is missing from the database"
  }
  set nets [list [$bterm getNet]]
  set result {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lappend result $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![string match BUF* $master] && ![string match HB* $master]} { continue }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
      }
    }
  }
  return $result
}

proc tpi::edit::nearest_net {nets x y} {
  set best [lindex $nets 0]
  set best_distance -1
  foreach net $nets {
    set driver [driver $net]
    if {$driver ne "NULL"} {
      set xy [iterm_xy $driver]
    } else {
      set xy [bterm_xy [lindex [$net getBTerms] 0]]
      if {$xy eq ""} { continue }
    }
    lassign $xy nx ny
    set distance [expr {abs($nx - $x) + abs($ny - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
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

proc tpi::insert::kept {point} {
  expr {[dict exists $point keep] ? [dict get $point keep] : {}}
}

proc tpi::insert::place {inst x y max_distance} {
  variable anchors
  if {![tpi::edit::place_near $inst $x $y $max_distance]} { return 0 }
  dict set anchors [$inst getName] [list $x $y $max_distance]
  return 1
}

# "or" sites take AND2(test_mode, QN), "and" sites NAND2(test_mode, QN)
proc tpi::insert::site_polarity {net_name kind {keep {}}} {
  set net [tpi::edit::find_net $net_name]
  set driver [tpi::edit::driver $net]
  set type ""
  if {$driver ne "NULL" && ![llength $keep]} { set type [replaceable [$driver getInst]] }
  if {$type eq "INV"} {
    return [expr {$kind eq "c0" ? "or" : "and"}]
  }
  return [expr {$kind eq "c0" ? "and" : "or"}]
}

proc tpi::insert::control_site {group net_name kind control settings {keep {}}} {
  set block [tpi::edit::block]
  set net [tpi::edit::find_net $net_name]
  set slack [site_setup $net_name]
  set flavour [tpi::edit::flavour_for_slack $slack [dict get $settings setup_margin_ps]]
  set fanout [expr {[tpi::edit::fanout $net] - [llength $keep]}]
  set driver [tpi::edit::driver $net]
  set type ""
  if {$driver ne "NULL" && ![llength $keep]} { set type [replaceable [$driver getInst]] }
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
  if {$driver ne "NULL" && ![[$driver getInst] isDoNotTouch] && ![llength $keep]} {
    set driver_inst [$driver getInst]
    set driver_pin [[$driver getMTerm] getName]
    record $group [list reconnect [$driver_inst getName] $driver_pin $net_name]
    tpi::edit::connect $driver_inst $driver_pin $source
    tpi::edit::connect $inst A $source
    tpi::edit::connect $inst B $control
    tpi::edit::connect $inst Y $net
  } else {
    # driven by an input port or a dont_touch cell, or with loads that must
    # keep the site net: the other loads move instead
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set load [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[list [$load getName] $pin] in $keep} { continue }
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
  if {![tpi::edit::place_near $flop $x $y $max_distance]} {
    return [list error "no legal site for $name"]
  }
  set scan_enable [tpi::edit::nearest_net [tpi::edit::distribution [dict get $settings scan_enable]] $x $y]
  tpi::edit::connect $flop SE $scan_enable
  set test_mode [tpi::edit::nearest_net [tpi::edit::distribution [dict get $settings test_mode]] $x $y]

  # one control gate per polarity served
  set polarities {}
  foreach point $points {
    if {[dict get $point kind] ne "obs"} {
      dict set polarities [dict get $point net] [site_polarity [dict get $point net] [dict get $point kind] [kept $point]]
    }
  }
  set controls {}
  set tpff_cells [list [list $name $master]]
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
    tpi::edit::connect $gate A $test_mode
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
    dict set controls $polarity $out
    lappend tpff_cells [list $gate_name $gate_master]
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
    set result [control_site $name $net_name $kind $control $settings [kept $point]]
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

# Every output of a cell that a group added or replaced, its TP-FF aside,
# carries at most load_ratio of its max_capacitance. A cell over that takes
# the next drive of its row at the spot it was first legalised from, within
# the same bound. Returns {grown COUNT result RESULT} with the group's
# result naming the new masters, or {error DETAIL}.
proc tpi::insert::grow_loads {result settings} {
  variable anchors
  set ratio [dict get $settings load_ratio]
  set block [tpi::edit::block]
  set cells {}
  foreach cell [lrange [dict get $result tpff_cells] 1 end] { lappend cells [lindex $cell 0] }
  foreach point [dict get $result inserted] {
    foreach cell [dict get $point cells] { lappend cells [lindex $cell 0] }
  }
  set grown 0
  foreach name $cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "insert: cell $name is missing from the database" }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} { continue }
      set pin $name/[[$iterm getMTerm] getName]
      lassign [tpi::timing::output_load $pin] load limit corner
      if {$load <= $ratio * $limit} { continue }
      set master [[$inst getMaster] getName]
      set detail [tpi::timing::load_detail $pin $load $limit $ratio $corner $master]
      set next [tpi::edit::next_drive $master]
      if {$next eq ""} { return [list error "$detail, the largest drive of its row"] }
      lassign [dict get $anchors $name] x y bound
      if {![tpi::edit::resize $inst $next $x $y $bound]} {
        return [list error "$detail, no legal site for $next"]
      }
      set result [remaster $result $name $next]
      incr grown
      break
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

proc tpi::insert::run {settings selection} {
  variable refused
  variable groups
  variable undo
  variable anchors
  set refused {}
  set groups {}
  set anchors {}
  array unset undo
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
    set stale 0
    set timed [concat $built $grown]
    set pending {}
    set grown {}
    foreach name $timed {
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
        continue
      }

      # loads, once the slack holds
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
      } elseif {[dict get $outcome grown]} {
        dict set results $name [dict get $outcome result]
        lappend grown $name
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
