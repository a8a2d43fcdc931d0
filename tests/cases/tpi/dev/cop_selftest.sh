#!/bin/sh
# COP model, gradient and rescoring checks on the development block
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../../.." && pwd)
work=$root/build/tpisel/selftest
[ -f "$work/good.settings" ] || "$here/checks_selftest.sh" > /dev/null
out=$(TPI_HOME=$root/tpi SETTINGS=$work/good.settings openroad -exit -no_init -no_splash "$here/cop_selftest.tcl" 2>&1)
echo "$out" | grep -E '^(PASS|FAIL) '
echo "$out" | grep -qE '^(PASS|FAIL) ' || { echo "FAIL cop_selftest: no result lines"; exit 1; }
echo "$out" | grep -q '^FAIL ' && exit 1
exit 0
