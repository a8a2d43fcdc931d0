#!/usr/bin/env bash
# the documents build with no warning
set -u
cd "$(dirname "$0")/../.."
out=build/doc
mkdir -p "$out"
status=0
for document in doc/spec.rst doc/design_review.rst doc/user_guide.rst; do
  name=doc.$(basename "$document" .rst)
  if python3 -c 'import docutils.core, sys
docutils.core.publish_file(source_path=sys.argv[1], destination_path=sys.argv[2], writer_name="html",
  settings_overrides={"halt_level": 2, "report_level": 2})' "$document" "$out/$(basename "$document" .rst).html" >"$out/$name.log" 2>&1; then
    echo "PASS $name"
  else
    echo "FAIL $name: $(head -1 "$out/$name.log")"
    status=1
  fi
done

# a broken reference must fail
printf 'Title\n=====\n\nSee `Missing`_.\n' > "$out/bad.rst"
if python3 -c 'import docutils.core, sys
docutils.core.publish_file(source_path=sys.argv[1], destination_path="/dev/null", writer_name="html",
  settings_overrides={"halt_level": 2, "report_level": 2})' "$out/bad.rst" >/dev/null 2>&1; then
  echo "FAIL doc.detects_broken_reference: a broken reference passed"
  status=1
else
  echo "PASS doc.detects_broken_reference"
fi
exit $status
