#!/bin/sh
# Usage: flow/stamp.sh STAMP WORDS -- FILES...
# Writes the checksum of the words and the files' contents to STAMP, and touches it only when that changes,
# so that make follows content and not dates.
stamp=$1; shift
words=""
while [ $# -gt 0 ] && [ "$1" != "--" ]; do words="$words $1"; shift; done
[ "$1" = "--" ] && shift
mkdir -p "$(dirname "$stamp")"
new=$( { echo "$words"; for file in "$@"; do echo "$file"; cat "$file"; done; } | sha256sum | cut -d' ' -f1)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$new" ]; then
  echo "$new" > "$stamp"
fi
