#!/bin/sh
# Rewrite a stage key only when the content of its inputs changes
# usage: stamp.sh KEY FILE...
key=$1
shift
for file in "$@"; do
  if [ ! -f "$file" ]; then
    echo "stamp: missing input $file" >&2
    exit 1
  fi
done
hash=$(for file in "$@"; do printf '%s\n' "${file#$VHM_ROOT/}"; cat "$file"; done | sha256sum | cut -d' ' -f1)
if [ -f "$key" ] && [ "$(cat "$key")" = "$hash" ]; then
  exit 0
fi
mkdir -p "$(dirname "$key")"
echo "$hash" > "$key"
echo "stamp: $key changed"
