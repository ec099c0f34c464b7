#!/usr/bin/env bash
# every step runs, and the last line counts them; any failure makes the exit status 1
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
names=()

step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "== $name"
    if "$@"; then
        passed=$((passed + 1))
        echo "== $name: pass, $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        names+=("$name")
        echo "== $name: FAIL, $((SECONDS - start)) s"
    fi
}

# A step in the background writes its own log, which is printed when it is collected.
background=()
step_background() {
    local name=$1
    shift
    local log="build/ci/${name// /_}.log"
    mkdir -p build/ci
    ( start=$SECONDS; "$@" > "$log" 2>&1; status=$?; echo "$((SECONDS - start)) s" > "$log.seconds"; exit $status ) &
    background+=("$!:$name:$log")
}

collect() {
    local entry pid name log
    for entry in "${background[@]}"; do
        IFS=: read -r pid name log <<< "$entry"
        echo "== $name"
        if wait "$pid"; then
            cat "$log"
            passed=$((passed + 1))
            echo "== $name: pass, $(cat "$log.seconds")"
        else
            cat "$log"
            failed=$((failed + 1))
            names+=("$name")
            echo "== $name: FAIL, $(cat "$log.seconds" 2>/dev/null || echo "no time")"
        fi
    done
}

# sign-off of the sources at both levels, beside the flow: lock, design description, bench, coverage
# and mutants. the top's mutant runs are the longest step of CI, so the top gets more jobs.
step_background "sources mcfe_chan" signoff run signoff/mcfe_chan.toml --only "$CI_SIGNOFF_CHECKS" -j 4 --out build/ci/mcfe_chan
step_background "sources mcfe_top" signoff run signoff/mcfe_top.toml --only "$CI_SIGNOFF_CHECKS" -j 6 --out build/ci/mcfe_top

# partition flow through placement, with its placement and floorplan checks
step "place mcfe_chan" make place-mcfe_chan

# placed partition netlist against the RTL
step "equivalence mcfe_chan" make equivalence-mcfe_chan

# constraints and taps of both levels
step "early mcfe_chan" signoff run signoff/mcfe_chan.toml --early build/mcfe_chan/detail_place.def --out build/ci/early_mcfe_chan
step "synthesis mcfe_top" make synth-mcfe_top VIEW_STAGE=detail_place
step "early mcfe_top" signoff run signoff/mcfe_top.toml --early build/mcfe_top/synth.v --out build/ci/early_mcfe_top

collect

for name in "${names[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed, $SECONDS s"
[ "$failed" -eq 0 ]
