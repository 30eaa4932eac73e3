#!/bin/sh
# Prints the sources named in a file list; a path is taken from the project root, else from the list's folder.
list=$1
sed -e 's://.*$::' -e 's:#.*$::' "$list" | while read -r path; do
  [ -z "$path" ] && continue
  if [ -e "$path" ]; then echo "$path"; else echo "$(dirname "$list")/$path"; fi
done
