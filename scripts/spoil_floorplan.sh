#!/bin/sh
set -e
awk '
  /^ *- u_chain0\.u_kernel\.u_kern1\.u_macro / && !turned {
    for (i = 1; i <= NF; i++) if ($i == "(") { $(i + 1) = $(i + 1) - 30000; break }
    sub(/\) N ;/, ") FS ;")
    turned = 1
  }
  /^ *- u_chain0\.u_pilot\.out_valid/ && !moved {
    for (i = 1; i <= NF; i++) if ($i == "(") { $(i + 1) = 2000000; $(i + 2) = 990360; break }
    moved = 1
  }
  { print }
  END { if (!turned || !moved) exit 1 }
' "$1" > "$2"
