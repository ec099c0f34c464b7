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
    echo "== $name"
    if "$@"; then
        passed=$((passed + 1))
        echo "== $name: pass"
    else
        failed=$((failed + 1))
        names+=("$name")
        echo "== $name: FAIL"
    fi
}

# sign-off of the sources: lock, design description, bench and mutants at both levels
for level in mcfe_chan mcfe_top; do
    step "sources $level" signoff run signoff/$level.toml --only "$CI_SIGNOFF_CHECKS" --out build/ci/$level
done

# partition flow through placement, with its placement and floorplan checks
step "place mcfe_chan" make place-mcfe_chan

# placed partition netlist against the RTL
step "equivalence mcfe_chan" make eqcheck-mcfe_chan

# constraints and taps of both levels
step "early mcfe_chan" signoff run signoff/mcfe_chan.toml --early build/mcfe_chan/detail_place.def --out build/ci/early_mcfe_chan
step "synthesis mcfe_top" make synth-mcfe_top
step "early mcfe_top" signoff run signoff/mcfe_top.toml --early build/mcfe_top/synth.v --out build/ci/early_mcfe_top

for name in "${names[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
