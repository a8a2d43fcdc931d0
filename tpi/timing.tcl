namespace eval tpi::timing {
  variable modes {func shift capture}
  variable corners {slow fast}
  variable sdc_groups
  variable slack_cache
  variable capacitance_limits
  variable baseline {}
  variable ready 0
  # set by a step whose database has a clock tree: the SDCs then propagate
  # clocks and count port budgets from the mean clock arrival, as signoff
  # and the flow after the tree do
  variable clock_tree_built 0
  # estimated delay added at a site, ps: an inserted AND2 or OR2 at the
  # slow corner, a replaced inverter or buffer, and an observation tap
  variable control_delay_ps 25.0
  variable replace_delay_ps 10.0
  variable tap_delay_ps 5.0
  # slack of a check with no path through the net, ps
  variable unconstrained 1e9
  # the hold checks that decide a site, by the names of check_slack
  variable hold_checks {hold_fast hold_slow capture_hold_fast capture_hold_slow shift_hold_fast shift_hold_slow}
}

# set_mode no longer switches once scenes exist; the command scene does
proc tpi::timing::use_mode {mode} {
  set scene [sta::find_scene ${mode}_slow]
  if {$scene eq "NULL" || $scene eq ""} {
    set_mode $mode
  } else {
    sta::set_cmd_scene $scene
  }
}

proc tpi::timing::sdc_key {mode} {
  dict get {func sdc_func shift sdc_shift capture sdc_capture} $mode
}

# Clocks and clock groups of one SDC file come from a scratch interpreter
# that ignores every other command, because STA keeps no clock groups to query.
proc tpi::timing::scan_sdc {mode path} {
  variable sdc_groups
  set scratch [interp create]
  interp eval $scratch {
    set ::clocks {}
    set ::groups {}
    set ::false {}
    proc unknown {args} { return "" }
    proc get_clocks {args} { return [lsearch -all -inline -not -glob [concat {*}$args] -*] }
    proc get_ports {args} { return [lsearch -all -inline -not -glob [concat {*}$args] -*] }
    proc all_clocks {} { return [dict keys $::clocks] }
    proc create_clock {args} {
      set name ""
      set index [lsearch -exact $args -name]
      if {$index >= 0} { set name [lindex $args [expr {$index + 1}]] }
      set sources {}
      set skip 0
      foreach arg $args {
        if {$skip} { set skip 0; continue }
        if {$arg in {-name -period -waveform}} { set skip 1; continue }
        if {[string match -* $arg]} { continue }
        lappend sources {*}$arg
      }
      if {$name eq ""} { set name [lindex $sources 0] }
      dict set ::clocks $name $sources
    }
    proc set_clock_groups {args} {
      set kind ""
      set groups {}
      set take 0
      foreach arg $args {
        if {$take} { lappend groups [join $arg " "]; set take 0; continue }
        switch -- $arg {
          -group { set take 1 }
          -asynchronous - -logically_exclusive - -physically_exclusive { set kind $arg }
        }
      }
      lappend ::groups $groups
    }
    proc set_false_path {args} {
      set from [lsearch -exact $args -from]
      set to [lsearch -exact $args -to]
      if {$from >= 0 && $to >= 0 && [lsearch -exact $args -through] < 0} {
        lappend ::false [list [lindex $args [expr {$from + 1}]] [lindex $args [expr {$to + 1}]]]
      }
    }
  }
  set channel [open $path r]
  set text [read $channel]
  close $channel
  # command by command, so that one failing helper call skips only itself
  set command ""
  foreach line [split $text \n] {
    append command $line \n
    if {![info complete $command]} { continue }
    catch {interp eval $scratch $command}
    set command ""
  }
  set result [dict create clocks [interp eval $scratch {set ::clocks}] \
                groups [interp eval $scratch {set ::groups}] \
                false [interp eval $scratch {set ::false}]]
  interp delete $scratch
  dict set sdc_groups $mode $result
  return $result
}

# clock -> source ports of one mode, from STA
proc tpi::timing::clock_sources {mode} {
  use_mode $mode
  set result {}
  foreach clock [get_clocks -quiet *] {
    set ports {}
    foreach source [get_property $clock sources] {
      lappend ports [get_full_name $source]
    }
    dict set result [get_name $clock] $ports
  }
  return $result
}

# ordered pairs of clocks that the mode's SDC treats as asynchronous
proc tpi::timing::asynchronous_pairs {mode} {
  variable sdc_groups
  set pairs {}
  if {![info exists sdc_groups] || ![dict exists $sdc_groups $mode]} { return {} }
  set facts [dict get $sdc_groups $mode]
  foreach statement [dict get $facts groups] {
    for {set i 0} {$i < [llength $statement]} {incr i} {
      for {set j 0} {$j < [llength $statement]} {incr j} {
        if {$i == $j} { continue }
        foreach a [lindex $statement $i] {
          foreach b [lindex $statement $j] { lappend pairs [list $a $b] }
        }
      }
    }
  }
  foreach pair [dict get $facts false] {
    lassign $pair from to
    foreach a $from { foreach b $to { lappend pairs [list $a $b] } }
  }
  return [lsort -unique $pairs]
}

# three modes at two corners
proc tpi::timing::load_modes {settings} {
  variable modes
  variable clock_tree_built
  set ::clock_tree_built $clock_tree_built
  set slow [dict get $settings liberty_slow]
  set fast [dict get $settings liberty_fast]
  # scenes first, so that an SDC that counts port budgets from the clock
  # arrival at the registers finds the libraries it times with
  foreach mode $modes {
    set_mode $mode
    define_scene ${mode}_slow -mode $mode -liberty $slow
    define_scene ${mode}_fast -mode $mode -liberty $fast
  }
  foreach mode $modes {
    set path [dict get $settings [sdc_key $mode]]
    scan_sdc $mode $path
    use_mode $mode
    # signoff's port-budget helper refuses a second input delay with a
    # reference pin on one port; each mode's SDC is a constraint set of its
    # own, so its record starts empty for each mode
    if {[info exists ::clock_arrival::referenced]} { set ::clock_arrival::referenced {} }
    if {[catch {read_sdc -mode $mode $path} message]} {
      tpi::input_error "sdc: $mode mode file '$path' cannot be read: [lindex [split $message \n] 0]"
    }
  }
  foreach mode $modes {
    use_mode $mode
    set_timing_derate -early 0.95
    set_timing_derate -late 1.05
  }
}

# The shift case value goes on the SE pins of scan flops, not on the port:
# a clock gate with SE at 1 passes no edge in STA and its flops would go
# untimed here while signoff times them.
proc tpi::timing::shift_case {settings} {
  use_mode shift
  set port [get_ports -quiet [dict get $settings scan_enable]]
  if {[llength $port] == 0} {
    tpi::input_error "odb: port '[dict get $settings scan_enable]' named by setting 'scan_enable' is missing"
  }
  catch {unset_case_analysis $port}

  # by master, so that escaped instance names never pass through a list
  set masters {}
  foreach cell $tpi::netlist::flops {
    dict set masters [lindex $tpi::netlist::cell_master $cell] 1
  }
  set count 0
  foreach master [dict keys $masters] {
    set info [tpi::liberty::cell_info $master]
    if {![dict exists $info scan_enable]} { continue }
    set pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == $master"] \
                -filter "name == [dict get $info scan_enable]"]
    if {[llength $pins]} {
      set_case_analysis 1 $pins
      incr count [llength $pins]
    }
  }
  set expected 0
  foreach cell $tpi::netlist::flops {
    if {[dict exists [tpi::liberty::cell_info [lindex $tpi::netlist::cell_master $cell]] scan_enable]} { incr expected }
  }
  if {$count != $expected} {
    error "timing: shift case set on $count of $expected scan enable pins"
  }
}

# clocks of every register in every mode
proc tpi::timing::check_clocks {settings} {
  variable modes
  set wanted [concat [dict get $settings capture_order] [list [dict get $settings scan_clock]]]
  foreach mode $modes {
    use_mode $mode
    set defined {}
    foreach clock [get_clocks -quiet *] { lappend defined [get_name $clock] }
    if {$mode ne "func"} {
      foreach clock [lsort -unique $wanted] {
        if {$clock ni $defined} {
          tpi::input_error "sdc: clock '$clock' named in the settings is missing from the $mode mode file '[dict get $settings [sdc_key $mode]]'"
        }
      }
    }
    foreach cell [concat $tpi::netlist::flops $tpi::netlist::latches $tpi::netlist::gates] {
      set name [lindex $tpi::netlist::cell_name $cell]
      set info [tpi::liberty::cell_info [lindex $tpi::netlist::cell_master $cell]]
      set pin [get_pins -quiet $name/[dict get $info clock]]
      if {[llength $pin] == 0 || [llength [get_property $pin clocks]] == 0} {
        tpi::input_error "sdc: register '$name' is unclocked in the $mode mode"
      }
    }
  }
}

proc tpi::timing::setup {settings} {
  variable slack_cache
  variable baseline
  variable ready
  array unset slack_cache
  set rc [file join [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}] platforms asap7 setRC.tcl]
  if {![file readable $rc]} {
    error "timing: wire RC file '$rc' is missing"
  }
  source $rc
  catch {sta::set_thread_count [dict get $settings threads]}
  estimate_parasitics -placement
  set ready 1
  set baseline [summary]
}

proc tpi::timing::scene {mode corner} {
  sta::find_scene ${mode}_$corner
}

proc tpi::timing::path_slack {object mode corner delay} {
  variable unconstrained
  set ends [find_timing_paths -through $object -scenes [get_scenes ${mode}_$corner] -path_delay $delay]
  if {[llength $ends] == 0} { return $unconstrained }
  set slack [get_property [lindex $ends 0] slack]
  if {![string is double -strict $slack]} { return $unconstrained }
  return $slack
}

# worst slack through a net in every mode and corner that decides a site, ps;
# a check with no path through the net reports 1e9 ps
proc tpi::timing::site_slack {net} {
  variable hold_checks
  set result [dict create]
  foreach check [list setup_slow {*}$hold_checks] {
    dict set result $check [check_slack $net $check]
  }
  return $result
}

# worst setup and hold slack over every scene at the pin that drives a net
# now, from the timer alone, so that it holds on an edited design; {} where
# a port or nothing drives it
proc tpi::timing::net_driver_slack {net} {
  set object [get_nets -quiet $net]
  if {[llength $object] != 1} { return {} }
  set drivers [get_pins -quiet -of_objects $object -filter "direction == output"]
  if {[llength $drivers] != 1} { return {} }
  set setup [get_property $drivers slack_max]
  set hold [get_property $drivers slack_min]
  if {![string is double -strict $setup] || ![string is double -strict $hold]} { return {} }
  return [list $setup $hold]
}

# one check of site_slack by its name (setup_slow, capture_hold_fast, ...)
proc tpi::timing::check_slack {net check} {
  set object [get_nets -quiet $net]
  if {[llength $object] == 0} {
    error "timing: net '$net' is not in the timing graph"
  }
  lassign [split $check _] first second third
  if {$third eq ""} {
    set mode func
    set corner $second
  } else {
    set mode $first
    set corner $third
  }
  path_slack $object $mode $corner [expr {$first eq "setup" ? "max" : "min"}]
}

# the same, remembered for the unedited design during selection
proc tpi::timing::cached_check {net check} {
  variable slack_cache
  if {![info exists slack_cache($net,$check)]} {
    set slack_cache($net,$check) [check_slack $net $check]
  }
  return $slack_cache($net,$check)
}

# Driver pin slacks of many nets, read in one go before their path searches.
# A read right after a search waits for the timer to bring itself up to date
# again (22 ms against 1.6 ms on the reduced block).
proc tpi::timing::remember_drivers {nets} {
  variable slack_cache
  foreach net $nets {
    if {![info exists slack_cache($net,driver)]} { set slack_cache($net,driver) [driver_slack $net] }
  }
}

# slack refusal of one site, or ""
proc tpi::timing::site_refusal {settings net kind replaced} {
  variable hold_checks
  variable control_delay_ps
  variable replace_delay_ps
  variable tap_delay_ps
  if {$kind eq "obs"} {
    set added $tap_delay_ps
  } elseif {$replaced} {
    set added $replace_delay_ps
  } else {
    set added $control_delay_ps
  }
  set margin [dict get $settings setup_margin_ps]

  # The driver pin's slack is the worst over every scene, so a check that
  # passes on it passes in each mode and corner without a path search. It is
  # remembered like the checks, since selection never edits the design.
  variable slack_cache
  if {![info exists slack_cache($net,driver)]} { set slack_cache($net,driver) [driver_slack $net] }
  set quick $slack_cache($net,driver)
  set setup_passed 0
  if {[llength $quick] == 2} {
    lassign $quick worst_setup worst_hold
    if {$worst_setup >= $added + $margin && $worst_hold >= 0} { return "" }
    set setup_passed [expr {$worst_setup >= $added + $margin}]
  }
  # each check only once the ones before it have passed
  if {!$setup_passed} {
    set setup [cached_check $net setup_slow]
    if {$setup < $added + $margin} {
      return [format "setup %.1f ps at the slow corner, needs %.1f ps" $setup [expr {$added + $margin}]]
    }
  }
  foreach check $hold_checks {
    set value [cached_check $net $check]
    if {$value < 0} {
      return [format "%s %.1f ps" [string map {_ " "} $check] $value]
    }
  }
  return ""
}

proc tpi::timing::summary {} {
  variable modes
  variable corners
  set rows {}
  foreach mode $modes {
    foreach corner $corners {
      set scene [scene $mode $corner]
      foreach {check delay} {setup max hold min} {
        if {$mode eq "shift" && $check eq "setup"} { continue }
        if {$mode eq "capture" && $check eq "setup"} { continue }
        if {$check eq "setup"} {
          lassign [setup_summary $mode $corner] wns tns
        } else {
          set wns [expr {[sta::worst_slack_scene $scene $delay] * 1e12}]
          set tns [expr {[sta::total_negative_slack_scene_cmd $scene $delay] * 1e12}]
          if {$wns > 1e20} { set wns "" }
        }
        lappend rows [list $mode $corner $check $wns $tns]
      }
    }
  }
  return $rows
}

# Setup WNS and TNS without latch D pins. A lockup latch borrows time in
# functional mode and reports exactly zero slack, which would hide the real
# worst path.
proc tpi::timing::setup_summary {mode corner} {
  variable unconstrained
  set ends [find_timing_paths -scenes [get_scenes ${mode}_$corner] -path_delay max \
              -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack -slack_max 0.0]
  set tns 0.0
  set wns ""
  foreach end $ends {
    if {[latch_pin [get_full_name [get_property $end endpoint]]]} { continue }
    set slack [get_property $end slack]
    if {$wns eq "" || $slack < $wns} { set wns $slack }
    set tns [expr {$tns + $slack}]
  }
  if {$wns ne ""} { return [list $wns $tns] }
  foreach end [find_timing_paths -scenes [get_scenes ${mode}_$corner] -path_delay max \
                 -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
    if {[latch_pin [get_full_name [get_property $end endpoint]]]} { continue }
    set slack [get_property $end slack]
    if {$wns eq "" || $slack < $wns} { set wns $slack }
  }
  return [list $wns 0.0]
}

proc tpi::timing::latch_pin {pin} {
  set parts [split $pin /]
  if {[llength $parts] < 2} { return 0 }
  set cell [get_cells -quiet [join [lrange $parts 0 end-1] /]]
  if {[llength $cell] != 1} { return 0 }
  set master [get_property $cell ref_name]
  if {![tpi::liberty::has_cell $master]} { return 0 }
  expr {[dict get [tpi::liberty::cell_info $master] kind] eq "latch"}
}

proc tpi::timing::shift_hold_endpoints {} {
  set margin 0.0
  if {[info exists ::tpi::settings::current]} {
    set margin [expr {max([dict get $::tpi::settings::current hold_margin_ps],
                          [dict get $::tpi::settings::current hold_margin_leaf_ps])}]
  }
  set result {}
  set worst {}
  foreach corner {fast slow} {
    set ends [find_timing_paths -scenes [get_scenes shift_$corner] -path_delay min \
                -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin]
    foreach end $ends {
      set pin [get_full_name [get_property $end endpoint]]
      if {![scan_endpoint $pin]} { continue }
      set slack [get_property $end slack]
      if {![dict exists $worst $pin] || $slack < [dict get $worst $pin]} {
        dict set worst $pin $slack
      }
    }
  }
  dict for {pin slack} $worst { lappend result [list $pin $slack] }
  return [lsort -real -index 1 $result]
}

# SI pins, lockup latch D pins and chain output ports
proc tpi::timing::scan_endpoint {pin} {
  set parts [split $pin /]
  if {[llength $parts] == 1} {
    set net [expr {[info exists tpi::netlist::port_net($pin)] ? $tpi::netlist::port_net($pin) : -1}]
    return [expr {$net >= 0 && [tpi::netlist::has scan $net]}]
  }
  set name [join [lrange $parts 0 end-1] /]
  # the timer drops the escapes that database names keep on brackets
  if {![info exists tpi::netlist::cell_id($name)]} {
    set name [string map {[ \\[ ] \\]} $name]
  }
  if {![info exists tpi::netlist::cell_id($name)]} { return 0 }
  set cell $tpi::netlist::cell_id($name)
  set info [tpi::liberty::cell_info [lindex $tpi::netlist::cell_master $cell]]
  set last [lindex $parts end]
  switch -- [dict get $info kind] {
    flop { return [expr {[dict exists $info scan_in] && $last eq [dict get $info scan_in]}] }
    latch {
      set net [tpi::netlist::pin_net $cell [dict get $info data]]
      return [expr {$last eq [dict get $info data] && $net >= 0 && [tpi::netlist::has scan $net]}]
    }
  }
  return 0
}

# worst setup and hold slack at the driver of a net over all scenes, ps, or
# {} where the driver is not in the timing graph
proc tpi::timing::driver_slack {net} {
  set id [tpi::netlist::net_of $net]
  if {$id < 0} { return {} }
  set driver [lindex $tpi::netlist::net_driver $id]
  if {$driver eq ""} { return {} }
  lassign $driver cell pin
  if {$cell < 0} {
    set object [get_ports -quiet $pin]
  } else {
    set object [get_pins -quiet "[lindex $tpi::netlist::cell_name $cell]/$pin"]
  }
  if {[llength $object] != 1} { return {} }
  set setup [get_property $object slack_max]
  set hold [get_property $object slack_min]
  if {![string is double -strict $setup] || ![string is double -strict $hold]} { return {} }
  return [list $setup $hold]
}

# worst load on an output pin against its max_capacitance at either corner,
# as {load limit corner} in farads, the load with pin and wire capacitance
# and the worst over the modes
proc tpi::timing::output_load {pin_name} {
  variable modes
  variable corners
  set pin [get_pins -quiet $pin_name]
  if {[llength $pin] != 1} {
    error "timing: pin '$pin_name' is not in the timing graph"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] != 1} {
    error "timing: pin '$pin_name' is on no net"
  }
  set worst {}
  foreach corner $corners {
    set limit [capacitance_limit $pin $corner]
    set load 0.0
    foreach mode $modes {
      set load [expr {max($load, [$net capacitance ${mode}_$corner max])}]
    }
    if {$worst eq "" || $load / $limit > [lindex $worst 0] / [lindex $worst 1]} {
      set worst [list $load $limit $corner]
    }
  }
  return $worst
}

# The limit comes from the timer's own capacitance check, so that it is the
# Liberty value that the timer applies. No command returns it, so the
# verbose report of a net is read, once for each master, pin and corner.
# The timer checks no pin that case analysis holds constant, as a control
# gate's output is in functional mode, so every mode is tried and then
# other cells of the same master. Where no cell of the master is checked, as
# when every inverter of a master carries the complement of test_mode, the
# limit is read from the Liberty files of the corner instead.
proc tpi::timing::capacitance_limit {pin corner} {
  variable capacitance_limits
  variable modes
  set master [get_property [get_cells -of_objects $pin] ref_name]
  set port [get_property $pin lib_pin_name]
  set key $master/$port/$corner
  if {[info exists capacitance_limits($key)]} { return $capacitance_limits($key) }

  set candidates [list $pin]
  for {set index 0} {$index < [llength $candidates]} {incr index} {
    set candidate [lindex $candidates $index]
    set net [get_nets -quiet -of_objects $candidate]
    if {[llength $net] == 1} {
      foreach mode $modes {
        set limit [reported_limit $candidate $net ${mode}_$corner]
        if {$limit ne ""} {
          set capacitance_limits($key) $limit
          return $limit
        }
      }
    }
    if {$index == 0} {
      foreach cell [lrange [get_cells -quiet -filter "ref_name == $master"] 0 19] {
        lappend candidates {*}[get_pins -quiet -of_objects $cell -filter "lib_pin_name == $port"]
      }
    }
  }
  set limit [liberty_capacitance $master $port $corner]
  set capacitance_limits($key) $limit
  return $limit
}

# max_capacitance of an output pin in the Liberty files of a corner, farads
proc tpi::timing::liberty_capacitance {master pin corner} {
  variable liberty_capacitances
  if {![info exists liberty_capacitances($corner)]} {
    set limits {}
    foreach path [dict get $::tpi::settings::current liberty_$corner] {
      set text [tpi::liberty::file_text $path {capacitive_load_unit|^\s*(cell|pin) \(|max_capacitance}]
      set unit 1e-12
      set cell ""
      set port ""
      foreach line [split $text \n] {
        if {[regexp {capacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*(\w+)\s*\)} $line -> scale name]} {
          set unit [expr {$scale * [dict get {ff 1e-15 pf 1e-12} [string tolower $name]]}]
        } elseif {[regexp {^\s*cell \(\s*"?([^")]+)"?\s*\)} $line -> cell]} {
          set port ""
        } elseif {[regexp {^\s*pin \(\s*"?([^")]+)"?\s*\)} $line -> port]} {
        } elseif {[regexp {max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value] && $cell ne "" && $port ne ""} {
          dict set limits $cell/$port [expr {$value * $unit}]
        }
      }
    }
    set liberty_capacitances($corner) $limits
  }
  if {![dict exists $liberty_capacitances($corner) $master/$pin]} {
    error "liberty: no max_capacitance on $master/$pin at the $corner corner, and the timer checks no pin of the master"
  }
  return [dict get $liberty_capacitances($corner) $master/$pin]
}

# max_capacitance of a pin in the verbose check of its net in one scene, in
# farads, or "" where the pin is not checked there
proc tpi::timing::reported_limit {pin net scene} {
  sta::redirect_string_begin
  set failed [catch {
    report_check_types -max_capacitance -net $net -verbose -max_count 1000 -scenes [get_scenes $scene]
  } message]
  set text [sta::redirect_string_end]
  if {$failed} { error "timing: no capacitance check on [get_full_name $pin]: $message" }
  set wanted [string map {\\ {}} [get_full_name $pin]]
  set current ""
  foreach line [split $text \n] {
    if {[regexp {^Pin (\S+) } $line -> name]} {
      set current [string map {\\ {}} $name]
    } elseif {$current eq $wanted && [regexp {^max capacitance\s+([-0-9.eE+]+)\s*$} $line -> value]} {
      set limit [sta::capacitance_ui_sta $value]
      if {$limit > 0} { return $limit }
    }
  }
  return ""
}

proc tpi::timing::load_detail {pin load limit ratio corner master} {
  format "%s load %.2f fF above %.2f fF (%s of max_capacitance %.2f fF) at the %s corner on %s" \
    $pin [expr {$load * 1e15}] [expr {$ratio * $limit * 1e15}] $ratio [expr {$limit * 1e15}] $corner $master
}

# Hold of the paths that the tool made, in capture and shift at both
# corners: every path launched at a TP-FF and every path into a TP-FF's D
# pin. Scan endpoints are left to the shift-hold mend. Each failing path
# names the pin that a delay cell would go on: the TP-FF's D pin for a path
# into it, else the input of the cell that the control gate feeds (the site
# gate's control input), looking past the tool's own delay cells. Returns
# {pin slack scene endpoint} for each such pin below margin, worst first; a
# path whose pin cannot be told has "" as its pin. The last field is the
# TP-FF that the path starts or ends at.
proc tpi::timing::own_hold_paths {margin} {
  set tpffs [get_cells -quiet tpi_ff_*]
  if {[llength $tpffs] == 0} { return {} }
  set data_pins [get_pins -quiet -of_objects $tpffs -filter "direction == input && name == D"]
  set searches [list [list -to $data_pins]]
  foreach cell $tpffs { lappend searches [list -from $cell] }
  set worst {}
  foreach mode {capture shift} {
    foreach corner {fast slow} {
      # One search at a time, since a search frees the path ends of the one
      # before. Each TP-FF is searched from alone, because the worst path
      # into an endpoint that two TP-FFs reach would hide the other's mend pin.
      foreach how $searches {
        set ends [find_timing_paths {*}$how -scenes [get_scenes ${mode}_$corner] -path_delay min \
                    -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin]
        foreach end $ends {
          set slack [get_property $end slack]
          if {![string is double -strict $slack] || $slack >= $margin} { continue }
          set endpoint [get_full_name [get_property $end endpoint]]
          if {[scan_endpoint $endpoint]} { continue }
          set pin [own_mend_pin $end $endpoint]
          if {![regexp {^(tpi_ff_\d+)/D$} $endpoint -> tpff]} {
            set tpff [file dirname [get_full_name [get_property $end startpoint]]]
          }
          set key [expr {$pin eq "" ? "-$endpoint" : $pin}]
          if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 1]} {
            dict set worst $key [list $pin $slack ${mode}_$corner $endpoint $tpff]
          }
        }
      }
    }
  }
  return [lsort -real -index 1 [dict values $worst]]
}

proc tpi::timing::own_mend_pin {end endpoint} {
  if {[regexp {^tpi_ff_\d+/D$} $endpoint]} { return $endpoint }
  set pins [lmap point [get_property $end points] { get_full_name [get_property $point pin] }]
  set start [lsearch -regexp $pins {^tpi_ff_\d+/}]
  if {$start < 0} { return "" }

  # past the TP-FF's output and the control gate
  set index [expr {$start + 1}]
  while {$index < [llength $pins] && [regexp {^tpi_ff_\d+/} [lindex $pins $index]]} { incr index }
  set gate [file dirname [lindex $pins $index]]
  if {![string match tpi_ctl_* $gate]} { return "" }
  while {$index < [llength $pins] && [file dirname [lindex $pins $index]] eq $gate} { incr index }

  while {$index < [llength $pins]} {
    set pin [lindex $pins $index]
    set name [file dirname $pin]
    if {[regexp {^tpi_buf_\d+$} $name] && [string match HB* [get_property [get_cells $name] ref_name]]} {
      incr index 2
      continue
    }
    return $pin
  }
  return ""
}

# database name of an instance that the timer names without escapes
proc tpi::timing::db_name {name} {
  set block [ord::get_db_block]
  if {[$block findInst $name] ne "NULL"} { return $name }
  return [string map {[ \\[ ] \\]} $name]
}
