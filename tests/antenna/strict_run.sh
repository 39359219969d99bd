#!/bin/sh
# Runs the strict antenna deck on one GDS and reads its report (tests/antenna/antenna.mk).
# Usage: strict_run.sh DECK THREADS GDS TOPCELL OUTDIR
set -u
deck=$1 threads=$2 gds=$3 top=$4 dir=$5
python=${PYTHON_EXE:-python3}
mkdir -p "$dir"
# KLayout takes a relative report path from elsewhere than the working folder.
dir=$(cd "$dir" && pwd)
rm -f "$dir/antenna.lyrdb" "$dir/antenna.txt"
if ! klayout -b -r "$deck" -rd input="$gds" -rd topcell="$top" -rd report="$dir/antenna.lyrdb" \
       -rd threads="$threads" > "$dir/antenna.log" 2>&1; then
  tail -20 "$dir/antenna.log"
  echo "FAIL strict antenna: the deck stopped on $gds" | tee "$dir/antenna.txt"
  exit 1
fi
"$python" "$(dirname "$0")/strict_report.py" "$dir/antenna.lyrdb" "$dir/antenna.log" > "$dir/antenna.txt" 2>&1
status=$?
cat "$dir/antenna.txt"
exit $status
