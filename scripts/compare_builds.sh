#!/bin/bash
# Compares the layout results of two build folders byte for byte:
# compare_builds.sh BUILD_A BUILD_B
set -uo pipefail

if [ $# -ne 2 ]; then
  echo "usage: $0 BUILD_A BUILD_B" >&2
  exit 2
fi

levels=(mf_bank mf_seq culiacan_mf)
kinds=(def v gds)
status=0

for level in "${levels[@]}"; do
  for kind in "${kinds[@]}"; do
    name="$level/final/$level.$kind"
    a="$1/$name"
    b="$2/$name"
    if [ ! -s "$a" ] || [ ! -s "$b" ]; then
      echo "FAIL $name: missing or empty in one build"
      status=1
      continue
    fi
    sum_a=$(sha256sum "$a" | cut -c1-16)
    sum_b=$(sha256sum "$b" | cut -c1-16)
    if cmp -s "$a" "$b"; then
      echo "same $name $sum_a"
    else
      echo "FAIL $name: $sum_a against $sum_b, first difference $(cmp "$a" "$b" | sed 's/.*: //')"
      status=1
    fi
  done
done

exit $status
