#!/usr/bin/env bash
# Database check for the hand-off
set -u
level=$1
revision=$2
odb=$3
stem=${odb%.odb}

# Check that every file of the database is there
missing=""
for file in "$odb" "$stem.gds" "$stem.v" "$stem.spef"; do
  [ -s "$file" ] || missing="$missing $file"
done
if [ -n "$missing" ]; then
  echo "FAIL database: $level of revision $revision is missing:$missing" >&2
  exit 1
fi

# Check that the netlist and the SPEF are of this level
design=$(sed -n '1,20s/^\*DESIGN *"\(.*\)"/\1/p' "$stem.spef")
if [ "$design" != "$level" ]; then
  echo "FAIL database: $stem.spef of revision $revision is for ${design:-no design}, not $level" >&2
  exit 1
fi
if ! grep -q "^module $level " "$stem.v"; then
  echo "FAIL database: $stem.v of revision $revision has no module $level" >&2
  exit 1
fi

# Print the checksums that key the views
sha256sum "$odb" "$stem.gds" "$stem.v" "$stem.spef"
