#!/bin/sh
# The thread count guard of flow/stage.sh, on bad and good inputs: a stage
# whose tool would run at another count than THREADS must stop, and only a
# stage that ran at THREADS gets a stamp. Prints one line per case and
# "stage threads: N passed, N failed" at the end; exits 1 on any failure.
# STAGE_SH names another stage runner to hold to the same cases.
set -u
here=$(cd "$(dirname "$0")/.." && pwd)
stage=${STAGE_SH:-$here/flow/stage.sh}
work=$(mktemp -d "${TMPDIR:-/tmp}/stage_threads.XXXXXX")
trap 'rm -rf "$work"' EXIT
passed=0
failed=0
result() { # NAME OK(0/1) DETAIL
  if [ "$2" = 0 ]; then passed=$((passed + 1)); echo "pass $1"; else failed=$((failed + 1)); echo "FAIL $1: $3"; fi
}
command -v openroad >/dev/null || { echo "FAIL openroad is not on PATH"; echo "stage threads: 0 passed, 1 failed"; exit 1; }
printf 'set_thread_count $::env(THREADS)\nputs "stage ran"\n' > "$work/empty.tcl"
touch "$work/input"

# 1. OpenROAD asked for more threads than any machine has: the stage stops
#    before its tool runs, with an error that names the count, and no stamp.
out=$(env STAGE_SETTINGS=THREADS THREADS=4096 "$stage" "$work/b1" s "$work/input" -- openroad -no_init -exit "$work/empty.tcl" 2>&1); rc=$?
ok=1
[ $rc = 2 ] && echo "$out" | grep -q "needs 4096 threads" && [ ! -f "$work/b1/s.stamp" ] && [ ! -f "$work/b1/s.log" ] && ok=0
result "openroad stage at more threads than the machine has stops" $ok "exit $rc: $out"

# 2. OpenROAD at one thread: runs, its log gives 1, stamp written.
out=$(env STAGE_SETTINGS=THREADS THREADS=1 "$stage" "$work/b2" s "$work/input" -- openroad -no_init -exit "$work/empty.tcl" 2>&1); rc=$?
ok=1
[ $rc = 0 ] && [ -f "$work/b2/s.stamp" ] && grep -q "Using 1 thread(s)" "$work/b2/s.log" && ok=0
result "openroad stage at one thread runs" $ok "exit $rc: $out"

# 3. A stage whose log gives another count than THREADS fails, no stamp.
out=$(env STAGE_SETTINGS=THREADS THREADS=4 "$stage" "$work/b3" s "$work/input" -- sh -c 'echo "[INFO ORD-0030] Using 3 thread(s)."' 2>&1); rc=$?
ok=1
[ $rc = 1 ] && echo "$out" | grep -q "ran at 3 thread(s), not at the 4" && [ ! -f "$work/b3/s.stamp" ] && ok=0
result "a log that gives another count fails" $ok "exit $rc: $out"

# 4. A stamp up to date whose log gives another count is run again.
env STAGE_SETTINGS=THREADS THREADS=4 "$stage" "$work/b4" s "$work/input" -- sh -c 'echo "[INFO ORD-0030] Using 4 thread(s)."' >/dev/null 2>&1
echo "[INFO ORD-0030] Using 3 thread(s)." > "$work/b4/s.log"
out=$(env STAGE_SETTINGS=THREADS THREADS=4 "$stage" "$work/b4" s "$work/input" -- sh -c 'echo "[INFO ORD-0030] Using 4 thread(s)."' 2>&1); rc=$?
ok=1
[ $rc = 0 ] && echo "$out" | grep -q "running again" && grep -q "Using 4 thread" "$work/b4/s.log" && ok=0
result "an up-to-date stamp over a log of another count runs again" $ok "exit $rc: $out"

# 5. An OpenROAD stage whose log has no ORD-0030 line fails: a stand-in
#    named openroad answers the probe but prints no count when it runs.
mkdir -p "$work/bin"
cat > "$work/bin/openroad" <<'STUB'
#!/bin/sh
case "$3" in *stage_threads.*) echo "stage_threads $THREADS";; *) echo "ran";; esac
STUB
chmod +x "$work/bin/openroad"
out=$(env STAGE_SETTINGS=THREADS THREADS=2 "$stage" "$work/b5" s "$work/input" -- "$work/bin/openroad" -no_init -exit "$work/empty.tcl" 2>&1); rc=$?
ok=1
[ $rc = 1 ] && echo "$out" | grep -q "ran at none thread(s)" && [ ! -f "$work/b5/s.stamp" ] && ok=0
result "an openroad stage with no thread count line fails" $ok "exit $rc: $out"

# 6. THREADS not a count: the stage does not run.
out=$(env STAGE_SETTINGS=THREADS THREADS=ten "$stage" "$work/b6" s "$work/input" -- sh -c 'echo ran' 2>&1); rc=$?
ok=1
[ $rc = 2 ] && [ ! -f "$work/b6/s.log" ] && ok=0
result "a THREADS that is not a count stops the stage" $ok "exit $rc: $out"

# 7. A stage without THREADS in its settings is not held to a count.
out=$(env STAGE_SETTINGS=DESIGN DESIGN=x "$stage" "$work/b7" s "$work/input" -- sh -c 'echo "[INFO ORD-0030] Using 3 thread(s)."' 2>&1); rc=$?
ok=1
[ $rc = 0 ] && [ -f "$work/b7/s.stamp" ] && ok=0
result "a stage without THREADS among its settings runs" $ok "exit $rc: $out"

echo "stage threads: $passed passed, $failed failed"
[ "$failed" = 0 ]
