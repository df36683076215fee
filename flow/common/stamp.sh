#!/bin/sh
# Stage input stamp

set -e
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"

# Refuse a missing input
for file in "$@"; do
  if [ ! -f "$file" ]; then
    echo "stamp: missing input $file" >&2
    exit 1
  fi
done

# Rewrite the stamp only when the inputs' contents change
# Make then reruns a stage for changed content, never for newer dates alone.
new=$(sha256sum "$@" | sha256sum | cut -d' ' -f1)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$new" ]; then
  echo "$new" > "$stamp"
  echo "stamp: $(basename "$stamp" .hash) inputs changed"
fi
