#!/bin/sh
# Run one flow stage when the content of its inputs has changed.
# Usage: flow/stage.sh BUILD STAGE INPUT... -- COMMAND...
# The stamp BUILD/STAGE.stamp holds the hash of every input file, of the
# settings named in STAGE_SETTINGS and of the command. An upstream stage's
# output is passed as an input, so a change reaches every later stage, and a
# stage rerun with the same result stops there.
set -eu
build=$1
stage=$2
shift 2
inputs=""
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  inputs="$inputs $1"
  shift
done
[ $# -gt 0 ] || { echo "stage.sh: no command for $stage" >&2; exit 2; }
shift
mkdir -p "$build"
stamp=$build/$stage.stamp
hash=$(
  for file in $inputs; do
    [ -f "$file" ] || { echo "stage.sh: $stage: missing input $file" >&2; exit 2; }
    printf '%s\n' "$file"
    cat "$file"
  done
  for name in ${STAGE_SETTINGS:-}; do
    printf '%s=%s\n' "$name" "$(printenv "$name" || true)"
  done
  printf '%s\n' "$*"
)
hash=$(printf '%s' "$hash" | sha256sum | cut -d' ' -f1)
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
  echo "$stage: up to date"
  exit 0
fi
rm -f "$stamp"
echo "$stage: running, log in $build/$stage.log"
start=$(date +%s)
if ! "$@" > "$build/$stage.log" 2>&1; then
  tail -n 40 "$build/$stage.log"
  echo "$stage: FAILED after $(( $(date +%s) - start )) s"
  exit 1
fi
echo "$(( $(date +%s) - start ))" > "$build/$stage.seconds"
echo "$hash" > "$stamp"
echo "$stage: done in $(cat "$build/$stage.seconds") s"
