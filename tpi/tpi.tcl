namespace eval tpi {
  variable home [file dirname [file normalize [info script]]]
  variable runtime {}
  variable phases {}
  variable outputs {}
}

foreach part {settings liberty netlist timing cop workers checks select classes insert stitch scandef changes report reorder} {
  source [file join $tpi::home $part.tcl]
}

# Each phase is recorded with its wall and CPU seconds. A phase timed inside
# another is named after it (select/initial), and only outer phases count
# towards the total.
proc tpi::timed {name script} {
  variable runtime
  variable phases
  lappend phases $name
  set start [clock milliseconds]
  set cpu [cpu_seconds]
  try {
    set result [uplevel 1 $script]
  } finally {
    mark ""
    set phases [lrange $phases 0 end-1]
  }
  set seconds [format %.1f [expr {([clock milliseconds] - $start) / 1000.0}]]
  set used [cpu_seconds]
  set used [expr {$used eq "" || $cpu eq "" ? "-" : [format %.1f [expr {$used - $cpu}]]}]
  set path [join [concat $phases [list $name]] /]
  lappend runtime [list $path $seconds $used]
  puts "tpi step $path: $seconds s, $used s CPU"
  return $result
}

# ends the open part of the current phase and starts part NAME, if given
proc tpi::mark {name} {
  variable runtime
  variable phases
  variable parts
  set depth [llength $phases]
  if {$depth == 0} { return }
  if {[info exists parts($depth)]} {
    lassign $parts($depth) open start cpu
    set used [cpu_seconds]
    set used [expr {$used eq "" || $cpu eq "" ? "-" : [format %.1f [expr {$used - $cpu}]]}]
    set path [join [concat $phases [list $open]] /]
    set seconds [format %.1f [expr {([clock milliseconds] - $start) / 1000.0}]]
    lappend runtime [list $path $seconds $used]
    puts "tpi step $path: $seconds s, $used s CPU"
    unset parts($depth)
  }
  if {$name ne ""} { set parts($depth) [list $name [clock milliseconds] [cpu_seconds]] }
}

# CPU seconds of this process, of the children it has reaped and of the
# rescoring processes still running, or "" where /proc is not readable
proc tpi::cpu_seconds {} {
  set own [process_seconds [pid] 1]
  if {$own eq ""} { return "" }
  foreach child [tpi::workers::pids] {
    set used [process_seconds $child 0]
    if {$used ne ""} { set own [expr {$own + $used}] }
  }
  return $own
}

proc tpi::process_seconds {id children} {
  variable clock_ticks
  if {![info exists clock_ticks]} {
    set clock_ticks 100
    catch { set clock_ticks [exec getconf CLK_TCK] }
  }
  if {[catch {
    set handle [open /proc/$id/stat]
    set line [read $handle]
    close $handle
  }]} { return "" }
  # utime, stime, cutime and cstime follow the command name
  set fields [split [string range $line [expr {[string last ")" $line] + 2}] end] " "]
  set ticks [expr {[lindex $fields 11] + [lindex $fields 12]}]
  if {$children} { set ticks [expr {$ticks + [lindex $fields 13] + [lindex $fields 14]}] }
  return [expr {$ticks / double($clock_ticks)}]
}

# outputs go to hidden temporary names and are renamed only once the whole step passed
proc tpi::output {settings name} {
  variable outputs
  set folder [dict get $settings out_dir]
  file mkdir $folder
  set temporary [file join $folder ".$name.tmp[pid]"]
  lappend outputs [list $temporary [file join $folder $name]]
  return $temporary
}

# a folder for the tool's own scratch files, outside the outputs
proc tpi::scratch {} {
  set folder [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] hahndorf-tpi]
  file mkdir $folder
  return $folder
}

proc tpi::commit_outputs {} {
  variable outputs
  foreach pair $outputs {
    lassign $pair temporary final
    file rename -force $temporary $final
  }
  set outputs {}
}

proc tpi::discard_outputs {} {
  variable outputs
  foreach pair $outputs {
    file delete -force [lindex $pair 0]
  }
  set outputs {}
}

proc tpi::parse_args {step arguments} {
  set options [dict create settings "" overrides {} stage ""]
  set count [llength $arguments]
  for {set index 0} {$index < $count} {incr index} {
    set word [lindex $arguments $index]
    switch -- $word {
      -settings {
        if {$index + 1 >= $count} { tpi::input_error "command line: -settings needs a file" }
        dict set options settings [lindex $arguments [incr index]]
      }
      -set {
        if {$index + 2 >= $count} { tpi::input_error "command line: -set needs a key and a value" }
        dict lappend options overrides [lindex $arguments [incr index]] [lindex $arguments [incr index]]
      }
      -stage {
        if {$step ne "reorder"} { tpi::input_error "command line: -stage applies to reorder only" }
        if {$index + 1 >= $count} { tpi::input_error "command line: -stage needs cts or route" }
        dict set options stage [lindex $arguments [incr index]]
      }
      default { tpi::input_error "command line: unknown argument $word" }
    }
  }
  if {[dict get $options settings] eq ""} { tpi::input_error "command line: -settings FILE is required" }
  if {$step eq "reorder" && [dict get $options stage] ni {cts route}} {
    tpi::input_error "command line: reorder needs -stage cts or -stage route"
  }
  return $options
}

proc tpi::run {step args} {
  variable runtime
  variable phases
  variable outputs
  set runtime {}
  set phases {}
  variable parts
  array unset parts
  set outputs {}
  if {$step ni {check insert reorder replay}} {
    tpi::input_error "command line: unknown step '$step' (check, insert, reorder or replay)"
  }
  set options [tpi::parse_args $step $args]
  set settings [tpi::timed settings {
    tpi::settings::load [dict get $options settings] [dict get $options overrides]
  }]
  if {$step eq "replay"} {
    tpi::input_error "replay: the replay step is not built in this release"
  }
  set_thread_count [dict get $settings threads]
  set ::tpi::scandef::ports [list [dict get $settings scan_in] [dict get $settings scan_out]]

  set context [dict create step $step settings $settings settings_path [dict get $options settings]]
  set code [catch {
    switch -- $step {
      check { tpi::run_check settings context }
      insert { tpi::run_insert settings context }
      reorder { tpi::reorder::run $settings [dict get $options stage] context }
    }
    tpi::commit_outputs
  } message details]
  if {$code} {
    tpi::discard_outputs
    return -options $details $message
  }
  return
}

proc tpi::load {settings_var context_var {prepare ""}} {
  upvar 1 $settings_var settings $context_var context
  tpi::timed load {
    tpi::checks::load_design $settings
    tpi::netlist::build $settings
    tpi::stitch::check $settings
  }
  tpi::timed timing {
    tpi::timing::setup $settings
    if {$prepare ne ""} { uplevel #0 $prepare }
    dict set context slack_before [tpi::timing::summary]
  }
}

proc tpi::run_check {settings_var context_var} {
  upvar 1 $settings_var settings $context_var context
  tpi::load settings context
  set flops [llength [tpi::stitch::scan_flops]]
  dict set context budget [list functional_flops $flops \
    budget [expr {$flops / [dict get $settings tpff_ratio]}] used 0]
  dict set context slack_after [dict get $context slack_before]
  dict set context classes [tpi::classes::counts [tpi::timed classes { tpi::classes::run $settings }]]
  tpi::report::write [tpi::output $settings [dict get $settings design].check.report] $context
}

proc tpi::run_insert {settings_var context_var} {
  upvar 1 $settings_var settings $context_var context
  tpi::load settings context

  set selection [tpi::timed select { tpi::select::run $settings }]
  tpi::timed anchors { tpi::changes::capture $selection }
  set inserted [tpi::timed insert { tpi::insert::run $settings $selection }]
  set chains [tpi::timed stitch { tpi::stitch::run $settings }]
  tpi::timed timing_after {
    dict set context slack_after [tpi::timing::summary]
  }

  dict set context selection $selection
  dict set context inserted $inserted
  dict set context refused [concat [dict get $selection refused] $tpi::insert::refused]
  dict set context chains $chains
  dict set context edits [concat [tpi::insert::hold_rows] $tpi::stitch::edits]
  set used [llength [lsort -unique [lmap point $inserted { dict get $point tpff }]]]
  dict set context budget [list functional_flops [dict get $selection functional_flops] \
    budget [dict get $selection budget] used $used]

  tpi::timed write {
    set design [dict get $settings design]
    write_db [tpi::output $settings $design.odb]
    write_verilog [tpi::output $settings $design.v]
    set scandef [tpi::output $settings $design.scandef]
    tpi::scandef::write $scandef $chains
    tpi::scandef::compare $chains [tpi::scandef::read $scandef]
    tpi::changes::write [tpi::output $settings $design.changes] $inserted $chains $settings
  }
  set classes [tpi::timed classes { tpi::classes::run $settings }]
  dict set context classes [tpi::classes::counts $classes]
  tpi::classes::write [tpi::output $settings $design.classes] $classes
  tpi::report::write [tpi::output $settings $design.report] $context
}

proc tpi::main {arguments} {
  if {[llength $arguments] == 0} {
    puts stderr "usage: hahndorf-tpi STEP -settings FILE \[-set KEY VALUE\]..."
    return 2
  }
  if {[catch {tpi::run {*}$arguments} message details]} {
    if {[lrange [dict get $details -errorcode] 0 1] eq {TPI INPUT}} {
      puts stderr "hahndorf-tpi: error: [lindex [split $message \n] 0]"
      return 2
    }
    puts stderr "hahndorf-tpi: internal error: $message"
    puts stderr [dict get $details -errorinfo]
    return 1
  }
  return 0
}

if {[info exists ::env(TPI_ARGC)]} {
  set tpi_arguments {}
  for {set tpi_index 0} {$tpi_index < $::env(TPI_ARGC)} {incr tpi_index} {
    lappend tpi_arguments $::env(TPI_ARG_$tpi_index)
  }
  unset ::env(TPI_ARGC)
  exit [tpi::main $tpi_arguments]
}
