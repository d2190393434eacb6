#!/bin/sh
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work="$root/build/murphi"
limit=300
threads=2
failures=0

for tool in rumur cc timeout; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "FAIL missing tool $tool"
    exit 2
  fi
done
mkdir -p "$work" || exit 2

# check NAME MODEL EXPECT [EDIT...]
# EDIT is a sed expression on the model, or "probe:EXPR" to add an invariant
# that EXPR never holds. EXPECT is pass or fail.
check() {
  name=$1
  model=$2
  expect=$3
  shift 3

  cp "$here/$model" "$work/$name.m" || return 1
  for edit in "$@"; do
    case "$edit" in
      probe:*)
        printf '\ninvariant "probe"\n  !(%s);\n' "${edit#probe:}" >> "$work/$name.m"
        ;;
      *)
        cp "$work/$name.m" "$work/$name.before.m"
        sed -i "$edit" "$work/$name.m"
        if cmp -s "$work/$name.before.m" "$work/$name.m"; then
          echo "FAIL $name: edit '$edit' changed nothing"
          failures=$((failures + 1))
          return
        fi
        ;;
    esac
  done

  if ! rumur --threads $threads --deadlock-detection stuck --output "$work/$name.c" "$work/$name.m" \
      > "$work/$name.rumur.log" 2>&1; then
    echo "FAIL $name: rumur could not generate the verifier"
    failures=$((failures + 1))
    return
  fi
  if ! cc -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread > "$work/$name.cc.log" 2>&1; then
    echo "FAIL $name: verifier does not compile"
    failures=$((failures + 1))
    return
  fi

  timeout $limit "$work/$name" > "$work/$name.log" 2>&1
  status=$?
  summary=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$work/$name.log" | tr -s ' \t' ' ')
  if [ $status -eq 124 ]; then
    result=timeout
  elif [ $status -eq 0 ] && grep -q 'No error found' "$work/$name.log"; then
    result=pass
  elif [ $status -ne 0 ] && grep -qE 'failed|Assertion failed|deadlock' "$work/$name.log"; then
    result=fail
  else
    result="error (exit $status)"
  fi
  reason=$(grep -m1 -E 'failed|deadlock' "$work/$name.log" | sed 's/^[[:space:]]*//')

  if [ "$result" = "$expect" ]; then
    echo "ok   $name: $result as expected,$summary ${reason}"
  else
    echo "FAIL $name: expected $expect, got $result,$summary ${reason}"
    failures=$((failures + 1))
  fi
}

# MESSAGE MODEL
check notifications notifications.m pass
check notifications_tag_alias notifications.m fail \
  's/^  FAULT : 0;/  FAULT : 1;/'
check notifications_trap_overtakes notifications.m fail \
  's/^  FAULT : 0;/  FAULT : 2;/' 's/^  ROGUE_ISSUES : 1;/  ROGUE_ISSUES : 0;/'
check notifications_no_announce_term notifications.m fail \
  's/^  FAULT : 0;/  FAULT : 3;/' 's/^  ROGUE_ISSUES : 1;/  ROGUE_ISSUES : 0;/'

# CYCLE MODEL
check save_pipeline save_pipeline.m pass
check save_pipeline_stale_announcement save_pipeline.m fail \
  's/^  ANNOUNCE_FLOPS : 1;/  ANNOUNCE_FLOPS : 2;/'
check save_pipeline_short_trap save_pipeline.m fail \
  's/^  TRAP_STAGES : 3;/  TRAP_STAGES : 2;/'
check save_pipeline_slow_return save_pipeline.m fail \
  's/^  RETURN_STAGES : 3;/  RETURN_STAGES : 4;/'
check save_pipeline_long_notify save_pipeline.m fail \
  's/^  ISSUE_STAGES : 3;/  ISSUE_STAGES : 5;/' \
  's/^  RETURN_STAGES : 3;/  RETURN_STAGES : 5;/' \
  's/^  TRAP_STAGES : 3;/  TRAP_STAGES : 5;/'

# REACHABILITY
# Each probe must fail, which shows that the state it names is reached.
check probe_done save_pipeline.m fail 'probe:phase = SeqDone'
check probe_table_blocks save_pipeline.m fail 'probe:phase = SeqIssue & table_covers(pointer_vgpr)'
check probe_busy_blocks save_pipeline.m fail 'probe:phase = SeqIssue & busy_pipe[1]'
check probe_bank_blocks save_pipeline.m fail 'probe:phase = SeqIssue & banks[fill].reading'
check probe_same_tag save_pipeline.m fail \
  'probe:issue_pipe[3].valid & return_pipe[3].valid & issue_pipe[3].tag = return_pipe[3].tag'

# This one must pass: under the sender rules the writeback term never holds a
# read that the table does not hold already.
check probe_writeback_alone save_pipeline.m pass \
  'probe:phase = SeqIssue & writeback_pipe[1].valid & writeback_pipe[1].vgpr = pointer_vgpr & !table_covers(pointer_vgpr)'

# SECOND STEPPING
# Banks of three rows, read out once one row is written, so that a read-out
# meets two row writes in a row and stalls save issue.
eco='s/^  EARLY_ROWS : 0;/  EARLY_ROWS : 1;/'
check save_pipeline_eco save_pipeline.m pass "$eco"
check save_pipeline_eco_read_in_write save_pipeline.m fail "$eco" 's/^  ECO_FAULT : 0;/  ECO_FAULT : 1;/'
check save_pipeline_eco_unwritten save_pipeline.m fail "$eco" 's/^  ECO_FAULT : 0;/  ECO_FAULT : 2;/'
check probe_eco_early_read save_pipeline.m fail "$eco" \
  'probe:row_words = 2 & banks[drain].reserved < ROWS & !banks[drain].last'
check probe_eco_stall_holds save_pipeline.m fail "$eco" \
  'probe:phase = SeqIssue & save_stall & !table_covers(pointer_vgpr) & !busy_pipe[1] & banks[fill].reserved < ROWS & !banks[fill].last'
check probe_eco_writeback_alone save_pipeline.m pass "$eco" \
  'probe:phase = SeqIssue & writeback_pipe[1].valid & writeback_pipe[1].vgpr = pointer_vgpr & !table_covers(pointer_vgpr)'

if [ $failures -ne 0 ]; then
  echo "MODEL FAIL ($failures)"
  exit 1
fi
echo "MODEL PASS"
