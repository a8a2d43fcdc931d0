# min-delay paths from TP-FF clock pins to flop D pins: env ODB, LIBERTY_SLOW, LIBERTY_FAST, SDC, PAIRS
read_db $env(ODB)
define_corners slow fast
foreach lib $env(LIBERTY_SLOW) { read_liberty -corner slow $lib }
foreach lib $env(LIBERTY_FAST) { read_liberty -corner fast $lib }
read_sdc $env(SDC)

set channel [open $env(PAIRS) r]
set pairs [split [string trim [read $channel]] \n]
close $channel

foreach pair $pairs {
  lassign $pair tpff flop
  set from [get_pins -quiet $tpff/CLK]
  set to [get_pins -quiet $flop/D]
  if {![llength $from] || ![llength $to]} {
    puts "result missing $tpff $flop"
    continue
  }
  foreach corner {slow fast} {
    set paths [find_timing_paths -from $from -to $to -path_delay min -corner $corner]
    if {[llength $paths]} {
      set slack [[lindex $paths 0] slack]
      puts "result timed $tpff $flop $corner [sta::format_time $slack 1]"
    } else {
      puts "result none $tpff $flop $corner"
    }
  }
}
