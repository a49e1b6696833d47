#!/bin/bash
# ----------------------------------------------------------------------
# stamp.sh
# Stage hash, rewritten only when the stage's inputs change
# ----------------------------------------------------------------------
# Usage: stamp.sh HASH_FILE CONFIG "SECTION ..." FILE ...
# The hash covers the thread count, the named sections of CONFIG (and
# the lines above its first section) and the contents of every FILE.
# A missing file fails.
set -euo pipefail

hash_file=$1
config=$2
sections=$3
shift 3

new=$(
  {
    echo "threads=${FLOW_THREADS:?}"
    awk -v sections="|${sections// /|}|" '
      /^# -+$/ && before ~ /^# -+$/ && previous ~ /^# [A-Z]/ { title = substr(previous, 3); gsub(/ /, "_", title) }
      title == "" || index(sections, "|" title "|") { print }
      { before = previous; previous = $0 }
    ' "$config"
    sha256sum "$@"
  } | sha256sum | cut -c1-64
)

if [[ ! -f $hash_file || $(cat "$hash_file") != "$new" ]]; then
  echo "$new" > "$hash_file"
fi
