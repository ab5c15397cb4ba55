#!/bin/sh
# -----------------------------------------------------------------------------
# stamp.sh : rewrite a stamp file only when its inputs' content changes
# -----------------------------------------------------------------------------
# Usage: scripts/stamp.sh STAMP [--text WORDS] FILE...
# The stamp holds one SHA-256 over the named files' contents (and any
# --text words, such as a command line). Make compares the stamp's date,
# so a stage is redone when content changes, not when a date moves.
set -eu

stamp=$1
shift

# Digest of each input
digest_inputs() {
  while [ $# -gt 0 ]; do
    if [ "$1" = "--text" ]; then
      printf 'text %s\n' "$2"
      shift 2
      continue
    fi
    if [ ! -f "$1" ]; then
      echo "stamp.sh: missing input $1" >&2
      exit 1
    fi
    printf 'file %s %s\n' "$1" "$(sha256sum < "$1" | cut -d' ' -f1)"
    shift
  done
}

listing=$(digest_inputs "$@")
new=$(printf '%s\n' "$listing" | sha256sum | cut -d' ' -f1)

# Keep the old stamp when nothing changed
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$new" ]; then
  exit 0
fi

mkdir -p "$(dirname "$stamp")"
printf '%s\n' "$new" > "$stamp"
