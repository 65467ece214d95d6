#!/bin/sh
# Stage stamp

stamp=$1
shift
mkdir -p "$(dirname "$stamp")"

# Hash the inputs and the settings that make passes in HSF_STAMP_SETTINGS.
{
  sha256sum "$@" || exit 1
  printf 'settings %s\n' "$HSF_STAMP_SETTINGS"
} > "$stamp.new" || { rm -f "$stamp.new"; exit 1; }

# Rewrite the stamp only when the hash changes, so that make redoes a stage on new content and not on a new date.
if cmp -s "$stamp.new" "$stamp"; then
  rm -f "$stamp.new"
else
  mv "$stamp.new" "$stamp"
  echo "stamp: $(basename "$stamp") changed"
fi
