#!/bin/sh
# ----------------------------------------------------------------------
# part_digest.sh: content digest of the partition's build inputs
# ----------------------------------------------------------------------

# Usage: part_digest.sh ROOT FILE...
# Prints one digest over the named files, read below ROOT. A missing
# file fails.
set -eu

root=$1
shift
cd "$root"
for file in "$@"; do
  test -f "$file" || { echo "part_digest: missing $file" >&2; exit 1; }
done
md5sum "$@" | LC_ALL=C sort -k 2 | md5sum | cut -d ' ' -f 1
