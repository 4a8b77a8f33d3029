#!/bin/sh
# Stage input stamp

set -eu

stamp=$1
shift

# Hash each input by name, and a file also by content
hash=$(
  for input in "$@"; do
    printf '%s\n' "$input"
    if [ -f "$input" ]; then
      cat "$input"
    fi
  done | sha256sum | cut -d' ' -f1
)

# Rewrite the stamp only when the hash changes, so that make redoes a stage on new content
# and never on a new date alone
mkdir -p "$(dirname "$stamp")"
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$hash" ]; then
  echo "stamp: $stamp changed"
  printf '%s\n' "$hash" >"$stamp"
fi
