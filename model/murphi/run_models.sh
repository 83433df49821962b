#!/usr/bin/env bash
# Protocol model runner
# usage: run_models.sh BUILD_DIR [faults]

set -u

build=${1:?build folder}
mode=${2:-design}
here=$(cd "$(dirname "$0")" && pwd)
threads=4
limit=300

# configurations: model name, then constant overrides
configs=(
  "emc_messages LOOKUPS=3 GRADIENTS=2 FLUSHES=0 COMMITS=0"
  "emc_messages LOOKUPS=2 GRADIENTS=2 FLUSHES=1 COMMITS=0"
  "emc_messages LOOKUPS=2 GRADIENTS=2 FLUSHES=0 COMMITS=2"
  "emc_pipeline LOOKUPS=3 GRADIENTS=2"
)

# faults that each model must catch in at least one configuration
faults_emc_messages="1 2 3 4 5 6 7 9 10 11 12"
faults_emc_pipeline="1 2 3 4 5"

if ! command -v rumur >/dev/null; then
  echo "FAIL: rumur is not installed (apt-get install rumur)"
  exit 1
fi
mkdir -p "$build"

# build and run one variant, print PASS or FAIL with the state count
run_one() {
  local name=$1 model=$2
  shift 2
  local source="$build/$name.m"
  cp "$here/$model.m" "$source"
  local setting
  for setting in "$@"; do
    local key=${setting%%=*}
    local value=${setting#*=}
    if ! grep -q "^  $key: " "$source"; then
      echo "FAIL: $name: no constant $key in $model.m"
      return 2
    fi
    sed -i "s/^  $key: .*;/  $key: $value;/" "$source"
  done
  if ! rumur --threads "$threads" --deadlock-detection stuck \
      --output "$build/$name.c" "$source" >"$build/$name.rumur.log" 2>&1; then
    echo "FAIL: $name: rumur could not translate the model"
    return 2
  fi
  if ! cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread \
      >"$build/$name.cc.log" 2>&1; then
    echo "FAIL: $name: the verifier did not compile"
    return 2
  fi
  local start=$SECONDS
  timeout "$limit" "$build/$name" >"$build/$name.log" 2>&1
  local status=$?
  local seconds=$((SECONDS - start))
  local states
  states=$(grep -Eo '^[[:space:]]*[0-9]+ states' "$build/$name.log" | tail -1 | tr -dc 0-9)
  if [ "$status" -eq 124 ]; then
    echo "TIMEOUT: $name after ${seconds} s"
    return 2
  fi
  if [ "$status" -eq 0 ] && grep -q "No error found" "$build/$name.log"; then
    echo "PASS: $name, ${states:-?} states, ${seconds} s"
    return 0
  fi
  local reason
  reason=$(sed -n '/error trace for the error:/{n;n;p;q}' "$build/$name.log" | sed 's/^[[:space:]]*//')
  [ -n "$reason" ] || reason=$(grep -m1 -iE 'violated|error|failed' "$build/$name.log" | sed 's/^[[:space:]]*//')
  echo "ERROR: $name, ${seconds} s: ${reason:-exit status $status}"
  return 1
}

passed=0
failed=0

if [ "$mode" = design ]; then
  for config in "${configs[@]}"; do
    set -- $config
    model=$1
    shift
    name=$model
    [ $# -gt 0 ] && name="$model-$(echo "$@" | tr -dc 'A-Z0-9=' | tr -d 'A-Z=' )"
    echo "running $name $*"
    if run_one "$name" "$model" FAULT=0 "$@"; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
    fi
  done
else
  for model in emc_messages emc_pipeline; do
    list_name="faults_$model"
    for fault in ${!list_name}; do
      caught=no
      for config in "${configs[@]}"; do
        set -- $config
        [ "$1" = "$model" ] || continue
        shift
        name="$model-fault$fault-$(echo "$@" | tr -dc '0-9')"
        echo "running $name $*"
        run_one "$name" "$model" FAULT="$fault" "$@"
        if [ $? -eq 1 ]; then
          caught=yes
          break
        fi
      done
      if [ $caught = yes ]; then
        echo "PASS: fault $fault of $model is caught"
        passed=$((passed + 1))
      else
        echo "FAIL: fault $fault of $model is not caught"
        failed=$((failed + 1))
      fi
    done
  done
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
