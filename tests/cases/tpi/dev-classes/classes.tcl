# writes the tool's class list of the settings' database to CLASSES_OUT
source [file join [file dirname [info script]] ../../../../tpi/tpi.tcl]
set settings [tpi::settings::load $::env(SETTINGS) {}]
set_thread_count [dict get $settings threads]
set context [dict create]
tpi::load settings context
set rows [tpi::classes::run $settings]
tpi::classes::write $::env(CLASSES_OUT) $rows
puts "classes: [tpi::classes::counts $rows]"
