#!/bin/sh
# ----------------------------------------------------------------------
# stamp.sh: rewrite a stamp file when its inputs' content changes
# ----------------------------------------------------------------------

# Usage: stamp.sh STAMPFILE file...
# Make redoes a stage only when the content of its inputs changes, not
# their dates. A missing input fails.
set -eu

stamp=$1
shift

sums=$(md5sum "$@")

if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$sums" ]; then
  exit 0
fi

mkdir -p "$(dirname "$stamp")"
printf '%s\n' "$sums" > "$stamp"
