namespace eval tpi::reorder {}
