# Step lists of make ci and make signoff

# step runs a target and ends the list at the first failure. start runs a target in the background
# at a lower priority, with its own log in $SIGNOFF_DIR, which finish shows once the target ends.
# finish waits for every background target, counts all of them and exits.
passed=0
failed=0
background=""
mkdir -p "$SIGNOFF_DIR"

count() {
  if [ "$1" -eq 0 ]; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
}

finish() {
  for job in $background; do
    wait "${job#*:}"
    status=$?
    echo "== make ${job%:*}"
    cat "$SIGNOFF_DIR/${job%:*}.log"
    count $status
  done
  echo "$LIST: $passed passed, $failed failed"
  [ $failed -eq 0 ]
  exit
}

step() {
  echo "== make $1, at $((SECONDS / 60)) min"
  $MAKE --no-print-directory "$@"
  count $?
  [ $failed -eq 0 ] || finish
}

start() {
  echo "== make $1, at $((SECONDS / 60)) min in the background, log in $SIGNOFF_DIR/$1.log"
  { nice $MAKE --no-print-directory "$@"; status=$?; echo "ended at $((SECONDS / 60)) min"; exit $status; } \
    > "$SIGNOFF_DIR/$1.log" 2>&1 &
  background="$background $1:$!"
}
