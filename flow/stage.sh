#!/bin/sh
# Run one flow stage when the content of its inputs has changed.
# Usage: flow/stage.sh BUILD STAGE INPUT... -- COMMAND...
# The stamp BUILD/STAGE.stamp holds the hash of every input file, of the
# settings named in STAGE_SETTINGS and of the command. An upstream stage's
# output is passed as an input, so a change reaches every later stage, and a
# stage rerun with the same result stops there.
#
# A stage whose STAGE_SETTINGS name THREADS runs at that count or not at all.
# OpenROAD lowers a requested count to the machine's hardware threads with no
# more than an INFO line (ORD-0030), and a layout made at another count is
# another layout. So before an OpenROAD stage runs, OpenROAD is asked what it
# gives for THREADS, and the stage stops with an error that names the count it
# needs if it gives less. Every ORD-0030 line of a stage's log must give
# THREADS, and an OpenROAD stage's log must have one; a stamp whose log fails
# this is not taken as up to date.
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
log=$build/$stage.log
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

threads=""
case " ${STAGE_SETTINGS:-} " in
  *" THREADS "*)
    threads=${THREADS:-}
    case "$threads" in
      "" | *[!0-9]* | 0*) echo "stage.sh: $stage: THREADS is '$threads', not a thread count" >&2; exit 2;;
    esac;;
esac
openroad_stage=0
[ "$(basename "$1")" = openroad ] && openroad_stage=1

# The thread counts that the log's ORD-0030 lines give: empty and status 0
# when they all give THREADS (or THREADS is not a setting of the stage),
# else the counts found and status 1.
log_threads() {
  [ -n "$threads" ] || return 0
  used=$(sed -n 's/.*ORD-0030\] Using \([0-9][0-9]*\) thread(s).*/\1/p' "$log" 2>/dev/null | sort -un | tr '\n' ' ' | sed 's/ $//')
  if [ "$openroad_stage" = 1 ] && [ -z "$used" ]; then
    echo "none"
    return 1
  fi
  for count in $used; do
    if [ "$count" != "$threads" ]; then
      echo "$used"
      return 1
    fi
  done
  return 0
}

if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
  if found=$(log_threads); then
    echo "$stage: up to date"
    exit 0
  fi
  echo "$stage: stamp up to date, but its log gives $found thread(s), not $threads: running again"
fi
rm -f "$stamp"
if [ -n "$threads" ] && [ "$openroad_stage" = 1 ]; then
  probe=$(mktemp "${TMPDIR:-/tmp}/stage_threads.XXXXXX")
  printf 'set_thread_count %s\nputs "stage_threads [thread_count]"\n' "$threads" > "$probe"
  given=$("$1" -no_init -exit "$probe" 2>&1 | sed -n 's/^stage_threads \([0-9][0-9]*\)$/\1/p') || true
  rm -f "$probe"
  if [ "$given" != "$threads" ]; then
    echo "stage.sh: $stage needs $threads threads, the count that its stamp and the run records hold," \
      "and $1 gives ${given:-no count} on this machine ($(nproc --all) hardware threads)." \
      "A layout made at another count is another layout, so the stage does not run." >&2
    exit 2
  fi
fi
echo "$stage: running, log in $log"
start=$(date +%s)
if ! "$@" > "$log" 2>&1; then
  tail -n 40 "$log"
  echo "$stage: FAILED after $(( $(date +%s) - start )) s"
  exit 1
fi
if ! found=$(log_threads); then
  echo "stage.sh: $stage ran at $found thread(s), not at the $threads that its stamp holds; no stamp written" >&2
  exit 1
fi
echo "$(( $(date +%s) - start ))" > "$build/$stage.seconds"
echo "$hash" > "$stamp"
if [ "$openroad_stage" = 1 ]; then on=" on $threads threads"; else on=""; fi
echo "$stage: done in $(cat "$build/$stage.seconds") s$on"
