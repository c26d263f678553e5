#!/bin/bash
# Flow stage runner
set -euo pipefail

name=$1
checkpoint=$2
shift 2
inputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
if [ $# -eq 0 ]; then
  echo "usage: stage.sh NAME CHECKPOINT INPUT... -- COMMAND..." >&2
  exit 2
fi
shift

build=${BUILD_DIR:?BUILD_DIR is not set}
mkdir -p "$build/logs" "$build/reports"
hash_file=$build/$name.hash
log=$build/logs/$name.log

# Hash the inputs' content, the settings and the tool versions, never dates,
# and name the build folder's own files from inside it, so that it can move
for input in "${inputs[@]}"; do
  if [ ! -f "$input" ]; then
    echo "stage $name: missing input $input" >&2
    exit 1
  fi
done
hash=$(
  {
    for input in "${inputs[@]}"; do
      printf '== %s\n' "${input#"$build"/}"
      cat "$input"
    done
    printf '== settings\n%s\n' "${STAGE_SETTINGS:-}"
    printf '== tools\n%s\n' "${TOOL_VERSIONS:-}"
  } | sha256sum | cut -d' ' -f1
)

# Skip a stage whose inputs are unchanged
if [ -f "$hash_file" ] && [ -f "$checkpoint" ] && [ "$(cat "$hash_file")" = "$hash" ]; then
  echo "stage $name: up to date ($checkpoint)"
  exit 0
fi

# Run
rm -f "$hash_file"
echo "stage $name: running, log in $log"
start=$(date +%s)
if ! "$@" 2>&1 | tee "$log"; then
  echo "stage $name: FAILED after $(( $(date +%s) - start )) s, see $log" >&2
  exit 1
fi
if [ ! -f "$checkpoint" ]; then
  echo "stage $name: FAILED, $checkpoint was not written" >&2
  exit 1
fi
seconds=$(( $(date +%s) - start ))
echo "$seconds" > "$build/$name.seconds"
echo "$hash" > "$hash_file"
echo "stage $name: done in $seconds s"
