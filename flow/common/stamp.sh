#!/bin/sh
# Content stamp
set -e
stamp=$1
text=$2
shift 2
mkdir -p "$(dirname "$stamp")"
sha256sum "$@" > "$stamp.files"
{ cat "$stamp.files"; printf '%s\n' "$text"; } | sha256sum > "$stamp.new"
rm -f "$stamp.files"
if cmp -s "$stamp.new" "$stamp"; then
  rm "$stamp.new"
else
  mv "$stamp.new" "$stamp"
  echo "stamp: $stamp changed"
fi
