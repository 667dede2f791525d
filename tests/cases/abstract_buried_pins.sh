#!/bin/sh
# writes a copy of a partition abstract whose edge pins lie 1 um inside the outline, under the obstruction
set -eu
awk '
  $1 == "SIZE" { height = $4 }
  $1 == "PIN" { pin = 1 }
  $1 == "OBS" { pin = 0 }
  pin && $1 == "RECT" && $3 + 0 == 0 { $3 = $3 + 1; $5 = $5 + 1; $0 = "        " $0 }
  pin && $1 == "RECT" && $5 + 0 == height { $3 = $3 - 1; $5 = $5 - 1; $0 = "        " $0 }
  { print }
' "$1" > "$2"
