# the tool's class list of the settings' database, written to CLASSES_OUT
source [file join $env(TPI_HOME) tpi tpi.tcl]
set settings [tpi::settings::load $env(SETTINGS) {}]
set context [dict create]
tpi::load settings context
tpi::classes::write $env(CLASSES_OUT) [tpi::classes::run $settings]
