#!/bin/sh
# ==============================================================================
# compact_pin_moved.sh    Bad layout: east pin tx_data[5] moved 2.72 um
# ==============================================================================

# usage: sh tests/cases/compact_pin_moved.sh REFERENCE.def LAYOUT.def
#
# The layout copy must make the pin check exit 1 and name tx_data[5].

if [ $# -ne 2 ]; then
  echo "usage: sh $0 REFERENCE.def LAYOUT.def" >&2
  exit 2
fi
check="$(dirname "$0")/../../scripts/check_pins.py"
pin='tx_data[5]'

layout=$(mktemp "${TMPDIR:-/tmp}/compact_pin_moved.XXXXXX") || exit 2
trap 'rm -f "$layout" "$layout.out"' EXIT

# Layout copy with the pin moved
# The shift is made in the units of the DEF, on the pin's first placement in
# the PINS section only, because the NETS section names the pin too.
awk -v pin="$pin" '
  /^[ \t]*UNITS DISTANCE MICRONS/ { shift = int(2.72 * $4 + 0.5) }
  /^[ \t]*PINS [0-9]+ ;/          { pins = 1 }
  /^[ \t]*END PINS/               { pins = 0 }
  pins && $1 == "-"               { target = ($2 == pin) }
  pins && target {
    for (i = 1; i + 3 <= NF; i++) {
      if ($i == "FIXED" || $i == "PLACED") {
        $(i + 3) += shift
        moved++
        target = 0
        break
      }
    }
  }
  { print }
  END { exit !(moved == 1 && shift > 0) }
' "$2" > "$layout"
if [ $? -ne 0 ]; then
  echo "FAIL compact_pin_moved: no placement of $pin to move in $2"
  exit 1
fi

# Pin check on the copy

python3 "$check" "$1" "$layout" > "$layout.out"
status=$?
cat "$layout.out"
if [ $status -ne 1 ]; then
  echo "FAIL compact_pin_moved: pin check exit $status, 1 expected"
  exit 1
fi
if ! grep '^FAIL' "$layout.out" | grep -qF "$pin ("; then
  echo "FAIL compact_pin_moved: pin check does not name $pin"
  exit 1
fi
echo "PASS compact_pin_moved"
