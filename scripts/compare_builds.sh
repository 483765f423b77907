#!/bin/bash
# Compares the results of a line in two build folders (the 1,125 MHz line with its
# changes, or the grade's folder): the netlists, DEFs,
# parasitics, abstracts and chain lists byte for byte, the GDS files with their dates
# zeroed. Usage: scripts/compare_builds.sh BUILD REFERENCE_BUILD
set -u
if [ $# -ne 2 ]; then
  echo "usage: $0 BUILD REFERENCE_BUILD"
  exit 2
fi
build=$1
reference=$2
same=0
differ=0

for level in sce_lane sce_mac sce_top eco/sce_lane eco/scan/sce_lane eco/scan/sce_top eco/r12/layout/sce_top r22/layout/sce_top \
    eco/r13/layout/sce_top r23/layout/sce_top; do
  for file in 6_final.v 6_final.def 6_final.spef reports/scan_chains.txt abstract/*.lef abstract/*.lib; do
    for path in $reference/$level/$file; do
      [ -f "$path" ] || continue
      name=${path#$reference/}
      if cmp -s "$build/$name" "$path"; then same=$((same + 1)); else differ=$((differ + 1)); echo "differs: $name"; fi
    done
  done
  if [ -f $reference/$level/6_final.gds ]; then
    new=$(python3 scripts/gds_digest.py $build/$level/6_final.gds | cut -d' ' -f1)
    old=$(python3 scripts/gds_digest.py $reference/$level/6_final.gds | cut -d' ' -f1)
    if [ -n "$new" ] && [ "$new" = "$old" ]; then same=$((same + 1)); else differ=$((differ + 1)); echo "differs: $level/6_final.gds"; fi
  fi
done

if [ $same -eq 0 ]; then
  echo "FAIL builds: nothing to compare in $reference"
  exit 1
fi
echo "$([ $differ -eq 0 ] && echo PASS || echo FAIL) builds: $same files equal, $differ differ"
[ $differ -eq 0 ]
