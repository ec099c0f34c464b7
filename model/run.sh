#!/bin/sh
# Needs rumur (Debian package rumur).

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/model
threads=${MODEL_THREADS:-2}
limit=${MODEL_LIMIT:-300}

if ! command -v rumur >/dev/null 2>&1; then
  echo "model: rumur not found" >&2
  exit 1
fi
mkdir -p "$work" || exit 1

# build and run one verifier, leaving verdict, states and seconds set
verify() {
  name=$1
  source=$2
  options=$3
  if ! rumur --threads "$threads" $options --output "$work/$name.c" "$source" \
      >"$work/$name.rumur.log" 2>&1; then
    verdict="rumur failed, see $work/$name.rumur.log"
    return
  fi
  if ! cc -std=c11 -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread \
      >"$work/$name.cc.log" 2>&1; then
    verdict="compile failed, see $work/$name.cc.log"
    return
  fi
  start=$(date +%s)
  timeout "$limit" "$work/$name" >"$work/$name.log" 2>&1
  rc=$?
  seconds=$(($(date +%s) - start))
  states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, [0-9]* rules fired.*/\1/p' "$work/$name.log" | tail -n 1)
  if [ "$rc" -eq 124 ]; then
    verdict="time-out after $limit s"
  elif [ -z "$states" ]; then
    verdict="no state count in $work/$name.log"
  elif [ "$rc" -eq 0 ] && grep -q 'No error found' "$work/$name.log"; then
    verdict=pass
  elif grep -q 'error(s) found' "$work/$name.log"; then
    verdict=fail
  else
    verdict="verifier exit $rc, see $work/$name.log"
  fi
}

run_models() {
  status=0
  for model in messages scheduler; do
    verify "$model" "$root/model/$model.m" ""
    if [ "$verdict" = pass ]; then
      echo "$model: pass, $states states, $seconds s"
    else
      if [ "$verdict" = fail ]; then
        verdict="a property failed, see $work/$model.log"
      fi
      echo "$model: FAIL, $verdict"
      status=1
    fi
  done
  return $status
}

# The covers are cut from a variant, because they describe what the design
# reaches and some are out of reach at a variant's reduced size.
make_variant() {
  model=$1
  fault=$2
  settings=$3
  out=$work/$model-$fault.m
  sed -e "s/^  FAULT: 0;\$/  FAULT: $fault;/" \
      -e '/^-- cases that the checks above must have seen/,$d' \
      "$root/model/$model.m" >"$out" || return 1
  grep -q "^  FAULT: $fault;\$" "$out" || return 1
  for setting in $settings; do
    key=${setting%%=*}
    value=${setting#*=}
    sed -i "s/^  $key: [0-9]*;\$/  $key: $value;/" "$out" || return 1
    grep -q "^  $key: $value;\$" "$out" || return 1
  done
}

# model, variant, constants changed, deadlock detection, text of the failure
variants() {
  cat <<'EOF'
messages|1||on|invariant "credits never above the limit" failed
messages|2||on|invariant "credits never lost or made" failed
messages|3||on|invariant "write-buffer slot has one owner" failed
messages|4||on|read data for a read-buffer slot that is not waiting
messages|5||on|request passed an older request to its line
messages|6||on|deadlock
messages|6|TAGS=2 RESETS=0|off|liveness property "every request answered and every credit home" violated
messages|7||on|read did not return the last older write
messages|8||on|deadlock
messages|9|HEADER_WAIT=2|on|request reached its channel FIFO ahead of an older header
messages|10||on|response matches no outstanding request
messages|11||on|write data with no write header waiting for it
messages|12||on|invariant "write-buffer slot has one owner" failed
messages|13||on|read ready for a read-buffer slot without data
messages|14||on|credit released with none outstanding
scheduler|1||on|deadlock
scheduler|2||on|invariant "no lost wait" failed
scheduler|3||on|a request passed an older request to its line
scheduler|4||off|liveness property "every entry is released" violated
scheduler|5||on|invariant "bypasses of a ready entry are bounded" failed
EOF
}

run_variants() {
  status=0
  count=0
  variants >"$work/variants.txt"
  while IFS='|' read -r model fault settings detection expect; do
    count=$((count + 1))
    label="$model variant $fault${settings:+ ($settings)}"
    if ! make_variant "$model" "$fault" "$settings"; then
      echo "$label: FAIL, could not set its constants"
      status=1
      continue
    fi
    options=
    if [ "$detection" = off ]; then
      options="--deadlock-detection off"
    fi
    verify "$model-$fault-$count" "$work/$model-$fault.m" "$options"
    if [ "$verdict" = fail ] && grep -qF "$expect" "$work/$model-$fault-$count.log"; then
      echo "$label: fails as expected ($expect), $states states, $seconds s"
    else
      echo "$label: FAIL, expected '$expect', got $verdict"
      status=1
    fi
  done <"$work/variants.txt"
  return $status
}

case ${1:-models} in
  models)
    run_models
    ;;
  variants)
    run_variants
    ;;
  *)
    echo "usage: $0 [models|variants]" >&2
    exit 2
    ;;
esac
