#!/bin/bash
# Prints the cell counts and slack of synthesized levels from their counts.txt
set -euo pipefail

if [ $# -eq 0 ]; then
  echo "no synthesis results; run make synth first" >&2
  exit 1
fi

printf '%-12s %-11s %7s %6s %7s %6s %6s %6s %8s %8s %9s\n' \
  level parameters cells flops rvt lvt slvt slvt% slack_ps ideal_ps area_um2
for counts in "$@"; do
  awk '
    $1 == "level"          { level = $2 }
    $1 == "parameters"     { parameters = ($2 == "" ? "-" : $2) }
    $1 == "cells"          { cells = $2 }
    $1 == "flop"           { flops = $2 }
    $1 == "rvt"            { rvt = $2 }
    $1 == "lvt"            { lvt = $2 }
    $1 == "slvt"           { slvt = $2 }
    $1 == "slvt_share_pct" { share = $2 }
    $1 == "worst_slack_ps" { slack = $2 }
    $1 == "ideal_slack_ps" { ideal = $2 }
    $1 == "area_um2"       { area = $2 }
    $1 == "estimate"       { sub(/^estimate /, ""); estimate = $0 }
    END {
      printf "%-12s %-11s %7s %6s %7s %6s %6s %6s %8s %8s %9s\n", level, parameters, cells, flops, rvt, lvt, slvt, share, slack, ideal, area
      if (estimate != "")
        printf "  %s\n", estimate
    }' "$counts"
done
