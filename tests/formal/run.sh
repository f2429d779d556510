#!/usr/bin/env bash
# Mutant 23 proof

set -u
cd "$(dirname "$0")/../.."

# FORMAL_BUILD points the runs at a scratch folder
work=${FORMAL_BUILD:-build/formal}

# Check the tools and sources
for tool in sby yosys yosys-abc yices-smt2 python3 timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL missing tool: $tool"
    exit 1
  fi
done
for file in rtl/cluster_packer.sv tests/formal/make_copies.py tests/formal/packer_miter.sv \
            tests/formal/packer_miter.sby; do
  if [ ! -f "$file" ]; then
    echo "FAIL missing file: $file"
    exit 1
  fi
done

# Make the packer copies
rm -rf "$work"
mkdir -p "$work"
cp tests/formal/packer_miter.sv tests/formal/packer_miter.sby "$work/"
if ! python3 tests/formal/make_copies.py rtl/cluster_packer.sv "$work/gen"; then
  echo "FAIL could not make the packer copies"
  exit 1
fi

# Run one task and compare its verdict and failed assertion with the expected ones
failed=0
run_task() {
  local task=$1
  local expected=$2
  local assertion=${3:-}
  local start=$SECONDS
  echo "running $task, expecting $expected${assertion:+ on $assertion}"
  (cd "$work" && timeout 2400 sby -f packer_miter.sby "$task" > "$task.log" 2>&1)
  local status=$?
  grep -E 'summary: (engine_|successful|counterexample|  failed|  reached|  unreached)|DONE' "$work/$task.log" | sed 's/^SBY [0-9:]* /  /'
  local verdict
  case $status in
    0) verdict=PASS ;;
    2) verdict=FAIL ;;
    124) verdict=TIMEOUT ;;
    *) verdict=ERROR ;;
  esac
  if [ "$verdict" = PASS ] && [ "$task" != cover ] \
     && ! grep -q 'summary: successful proof by k-induction' "$work/$task.log"; then
    verdict=ERROR
  fi
  if [ "$verdict" = PASS ] && [ "$task" = cover ] && grep -q 'unreached cover statement' "$work/$task.log"; then
    verdict=ERROR
  fi
  if [ "$verdict" = FAIL ] && ! grep -q 'summary: counterexample trace' "$work/$task.log"; then
    verdict=ERROR
  fi
  if [ "$verdict" = FAIL ] && [ -n "$assertion" ] \
     && ! grep -q "summary:   failed assertion packer_miter\.$assertion " "$work/$task.log"; then
    verdict=ERROR
  fi
  echo "$task: $verdict in $((SECONDS - start)) s, expected $expected"
  if [ "$verdict" != "$expected" ]; then
    failed=1
  fi
}

# Reach the cases that matter under the input assumptions, prove the
# condition on the packer, then the miter with it. Then see both proofs fail
# on the copy without the bank-draining stall.
run_task cover PASS
run_task condition PASS
run_task miter PASS
run_task weak FAIL condition_never
run_task weak_miter FAIL same_index_writes

if [ $failed -ne 0 ]; then
  echo "FAIL mutant 23 proof"
  exit 1
fi
echo "PASS mutant 23 proof"
