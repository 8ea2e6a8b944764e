#!/usr/bin/env bash
set -u

cd "$(dirname "$0")/.."

make_command=${MAKE:-make}
log_dir=build/ci
pending=tb/pending
step_timeout=${CI_STEP_TIMEOUT:-3600}
mkdir -p "$log_dir"

# four threads for every tool, eight jobs for the sign-off's simulations, which run one step at a time
export FLOW_THREADS=4 SYNTH_THREADS=4 SIM_THREADS=4
signoff_jobs=${CI_SIGNOFF_JOBS:-8}

summary=()
passed=0
failed=0
unlisted=0

listed() {
  [ -f "$pending" ] && grep -Eq "^[[:space:]]*$1([[:space:]]|$)" "$pending"
}

record() {
  local key=$1 verdict=$2 seconds=$3
  case $verdict in
    pass)
      passed=$((passed + 1))
      summary+=("$(printf 'PASS  %-26s %5d s  %s' "$key" "$seconds" "$log_dir/$key.log")")
      ;;
    listed)
      failed=$((failed + 1))
      summary+=("$(printf 'MISS  %-26s %5d s  %s (listed)' "$key" "$seconds" "$log_dir/$key.log")")
      ;;
    *)
      failed=$((failed + 1))
      unlisted=$((unlisted + 1))
      summary+=("$(printf 'FAIL  %-26s %5d s  %s' "$key" "$seconds" "$log_dir/$key.log")")
      ;;
  esac
}

run() {
  local key=$1
  shift
  local log=$log_dir/$key.log
  local start=$SECONDS
  echo "== $key: $*"
  timeout -k 30 "$step_timeout" "$@" > "$log" 2>&1
  local status=$?
  [ "$status" -eq 124 ] && echo "timed out after $step_timeout s" >> "$log"
  if [ "$status" -eq 0 ]; then
    record "$key" pass $((SECONDS - start))
  elif listed "$key"; then
    record "$key" listed $((SECONDS - start))
  else
    record "$key" fail $((SECONDS - start))
  fi
}

# the sign-off command judges its own items, and OPEN means that every failure is listed
run_signoff() {
  local key=$1
  shift
  local log=$log_dir/$key.log
  local start=$SECONDS
  echo "== $key: $*"
  timeout -k 30 "$step_timeout" "$@" > "$log" 2>&1
  local status=$?
  local verdict
  verdict=$(grep -Eo '^SIGNOFF (PASS|PARTIAL|OPEN|FAIL|ERROR)' "$log" | tail -1)
  if [ "$status" -eq 0 ] && [ "$verdict" = "SIGNOFF PASS" -o "$verdict" = "SIGNOFF PARTIAL" ]; then
    record "$key" pass $((SECONDS - start))
  elif [ "$status" -eq 0 ] && [ "$verdict" = "SIGNOFF OPEN" ]; then
    record "$key" listed $((SECONDS - start))
  else
    record "$key" fail $((SECONDS - start))
  fi
}

run ci-model-test $make_command model-test

for list in tests/unit/*.f; do
  name=$(basename "$list" .f)
  run "ci-unit-$name" $make_command "unit-$name"
done

run_signoff signoff-top signoff run signoff/sawyer_ransac.toml --only lock,design,bench,coverage,mutants \
  --out "$log_dir/signoff-top" -j "$signoff_jobs"
run_signoff signoff-score signoff run signoff/sawyer_score.toml --only lock,design,bench \
  --out "$log_dir/signoff-score" -j "$signoff_jobs"

run ci-score-place $make_command score-place score-place-check

run ci-score-equiv-rtl $make_command score-equiv-rtl

run_signoff early-score $make_command score-early
run_signoff early-top bash -c "$make_command top-synth abstract && signoff run signoff/sawyer_ransac.toml \
  --early build/flow/sawyer_ransac/synth/synth.v --out $log_dir/early-top -j $signoff_jobs"

run ci-score-check $make_command score-check
run ci-spare-check $make_command spare-check-score SPARE_STAGE=3_place
run ci-spare-check-selftest $make_command spare-check-selftest

run ci-xcheck $make_command xcheck
run ci-roundtrip $make_command roundtrip
run ci-sram-enable $make_command sram-enable
run ci-score-scan $make_command score-scan

echo
printf '%s\n' "${summary[@]}"
echo "$passed passed, $failed failed"
[ "$unlisted" -eq 0 ]
