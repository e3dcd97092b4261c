# Shared steps of the bad-input cases, sourced by each script in tests/cases

set -eu
case_name=$(basename "$0" .sh)
case_dir=${CASES_DIR:-build/check-cases}/$case_name
check_make=${CHECK_MAKE:-make --no-print-directory}
rm -rf "$case_dir"
mkdir -p "$case_dir"

# A case that cannot build its bad input is an error, never a pass.
give_up() {
  echo "case $case_name: ERROR, $*"
  exit 1
}

need() {
  for file in "$@"; do
    [ -r "$file" ] || give_up "$file not found"
  done
}

describe() {
  echo "input: $*"
}

# The copy must differ from the real input in exactly COUNT lines.
changed_lines() {
  real=$1
  copy=$2
  count=$3
  changed=$(diff "$real" "$copy" | grep -c '^>' || true)
  [ "$changed" -eq "$count" ] || give_up "$copy differs from $real in $changed lines, not $count"
}

# expect_fail CHECK RULE [MAKE ARGUMENT...]
# Runs CHECK on the bad input. The case passes only when the check exits
# non-zero, its last verdict is FAIL and a line of its output matches RULE,
# an extended regular expression.
expect_fail() {
  check=$1
  rule=$2
  shift 2
  log=$case_dir/$check.log
  status=0
  $check_make "$check" CHECKS_DIR="$case_dir" "$@" > "$log" 2>&1 || status=$?
  verdict=$(grep -E "^$check: (PASS|FAIL|ERROR)" "$log" | tail -n 1 || true)
  matched=$(grep -E -m 3 -- "$rule" "$log" || true)
  echo "verdict: ${verdict:-none, exit $status}"
  printf '%s\n' "${matched:-no line matches /$rule/}" | sed 's/^/rule: /'
  case "$verdict" in
    "$check: FAIL"*) ;;
    *) echo "case $case_name: FAIL, $check did not end in FAIL, log in $log"; exit 1 ;;
  esac
  if [ $status -eq 0 ]; then
    echo "case $case_name: FAIL, $check printed FAIL but exited 0, log in $log"
    exit 1
  fi
  if [ -z "$matched" ]; then
    echo "case $case_name: FAIL, $check failed on another rule, log in $log"
    exit 1
  fi
  echo "case $case_name: PASS, $check failed on /$rule/"
}
