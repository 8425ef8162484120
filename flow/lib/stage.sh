#!/bin/bash
# Stage runner with content stamps
set -uo pipefail

name=$1
output=$2
inputs=$3
shift 3

# Hash the command and the contents of every input, never their dates,
# because the checkout is laid anew and every file looks new
stamp=$output.md5
sum=$( { echo "$*"; md5sum $inputs; } | md5sum | cut -d' ' -f1 )
if [[ -f $output && -f $stamp && $(cat "$stamp") == "$sum" ]]; then
  echo "[$name] up to date ($output)"
  exit 0
fi

# Run the stage and keep its log beside the output
mkdir -p "$(dirname "$output")/logs"
log=$(dirname "$output")/logs/$name.log
rm -f "$stamp"
echo "[$name] running, log in $log"
start=$(date +%s)
"$@" 2>&1 | tee "$log" | grep --line-buffered -E '^\[(flow|check)\]|ERROR|FAIL'
status=${PIPESTATUS[0]}
seconds=$(( $(date +%s) - start ))
if [[ $status -ne 0 || ! -f $output ]]; then
  echo "[$name] FAILED after $seconds s (exit $status), see $log"
  exit 1
fi
echo "$sum" > "$stamp"
echo "[$name] done in $seconds s"
