#!/bin/sh
# self-tests of the input checks, the COP model and the crossing pass
here=$(cd "$(dirname "$0")" && pwd)
status=0
"$here/checks_selftest.sh" || status=1
"$here/cop_selftest.sh" || status=1
tclsh "$here/crossing_selftest.tcl" || status=1
exit $status
