# rescoring process: reads the COP model, then answers one line a batch
source [lindex $argv 0]
fconfigure stdin -translation lf
fconfigure stdout -translation lf

while {[gets stdin line] >= 0} {
  if {[catch {
    lassign $line operations keys
    foreach operation $operations {
      set arguments [lassign $operation name]
      switch -- $name {
        change {
          tpi::cop::change {*}$arguments
          set tpi::cop::undo {}
        }
        sweep { tpi::cop::sweep }
        reset { tpi::cop::reset {*}$arguments }
        default { error "unknown operation $name" }
      }
    }
    set results {}
    foreach key $keys {
      lappend results [list $key [tpi::cop::trial {*}$key]]
    }
    set results
  } reply]} {
    puts [list error $reply]
  } else {
    puts [list ok $reply]
  }
  flush stdout
}
