namespace eval tpi::workers {
  variable channels {}
  # answers each copy still owes, and its answer to the last batch
  variable owed
  variable answers
  variable namespaces {::tpi::cop ::tpi::netlist ::tpi::liberty}
  variable snapshot ""
  variable here [file dirname [file normalize [info script]]]
}

# Rescoring runs in tclsh processes, each with a copy of the COP model taken
# after the first sweep. Every later change of the model is replayed in each
# copy in the same order before a batch of trials, so their results are those
# that the tool's own model would give.

proc tpi::workers::dump_namespace {out ns} {
  puts $out [list namespace eval $ns {}]
  foreach var [info vars ${ns}::*] {
    if {[array exists $var]} {
      puts $out [list array set $var [array get $var]]
    } elseif {[info exists $var]} {
      puts $out [list set $var [set $var]]
    } else {
      puts $out [list namespace eval $ns [list variable [namespace tail $var]]]
    }
  }
  foreach name [info procs ${ns}::*] {
    set arguments {}
    foreach argument [info args $name] {
      if {[info default $name $argument value]} {
        lappend arguments [list $argument $value]
      } else {
        lappend arguments $argument
      }
    }
    puts $out [list proc $name $arguments [info body $name]]
  }
  foreach child [namespace children $ns] { dump_namespace $out $child }
}

proc tpi::workers::start {count directory} {
  variable channels
  variable owed
  variable namespaces
  variable snapshot
  stop
  set tclsh [auto_execok tclsh]
  if {$count < 2 || $tclsh eq ""} { return 0 }
  file mkdir $directory
  set snapshot [file join $directory cop_model.[pid].tcl]
  set out [open $snapshot w]
  fconfigure $out -translation lf
  foreach ns $namespaces { dump_namespace $out $ns }
  close $out
  variable here
  set main [file join $here worker.tcl]
  for {set index 0} {$index < $count} {incr index} {
    set channel [open |[list {*}$tclsh $main $snapshot 2>@stderr] r+]
    fconfigure $channel -translation lf -buffering line
    lappend channels $channel
    set owed($channel) 0
  }
  return [llength $channels]
}

proc tpi::workers::count {} {
  variable channels
  llength $channels
}

proc tpi::workers::pids {} {
  variable channels
  set result {}
  foreach channel $channels { lappend result {*}[pid $channel] }
  return $result
}

# A change of the model goes to every copy at once, so that the copies
# replay it while the tool applies it to its own model. Each line gets one
# answer, read before the answer to the next batch.
proc tpi::workers::record {operation} {
  variable channels
  variable owed
  foreach channel $channels {
    puts $channel [list [list $operation] {}]
    incr owed($channel)
  }
}

proc tpi::workers::answer {channel} {
  if {[gets $channel line] < 0} {
    error "cop worker stopped"
  }
  return [take $channel $line]
}

proc tpi::workers::take {channel line} {
  variable owed
  variable answers
  lassign $line status payload
  if {$status ne "ok"} { error "cop worker: $payload" }
  incr owed($channel) -1
  if {$payload ne ""} { set answers($channel) $payload }
  return $payload
}

# sends trials {net kind value} to the copies in turn, one batch each
proc tpi::workers::send {keys} {
  variable channels
  variable owed
  variable answers
  set count [llength $channels]
  set shares [lrepeat $count {}]
  set index 0
  foreach key $keys {
    lset shares [expr {$index % $count}] [concat [lindex $shares [expr {$index % $count}]] [list $key]]
    incr index
  }
  foreach channel $channels share $shares {
    puts $channel [list {} $share]
    incr owed($channel)
    set answers($channel) {}
  }
}

# Reads whatever answers have arrived without waiting; true once every copy
# has answered everything sent to it.
proc tpi::workers::ready {} {
  variable channels
  variable owed
  set done 1
  foreach channel $channels {
    if {$owed($channel) == 0} { continue }
    fconfigure $channel -blocking 0
    while {$owed($channel) > 0 && [gets $channel line] >= 0} { take $channel $line }
    set stopped [eof $channel]
    fconfigure $channel -blocking 1
    if {$stopped} { error "cop worker stopped" }
    if {$owed($channel) > 0} { set done 0 }
  }
  return $done
}

# results of the last batch as {key {delta touched}}, in channel order
proc tpi::workers::collect {} {
  variable channels
  variable owed
  variable answers
  set results {}
  foreach channel $channels {
    while {$owed($channel) > 0} { answer $channel }
    lappend results {*}$answers($channel)
  }
  return $results
}

proc tpi::workers::stop {} {
  variable channels
  variable snapshot
  # A copy still answers the changes sent since the last batch, so its input
  # is closed first and those answers are read before the pipe goes.
  foreach channel $channels {
    catch {
      close $channel write
      read $channel
    }
    catch { close $channel }
  }
  set channels {}
  variable owed
  variable answers
  array unset owed
  array unset answers
  if {$snapshot ne ""} { file delete -force $snapshot }
  set snapshot ""
}
