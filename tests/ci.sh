#!/bin/bash
# steps of the landing check; each runs alone and the summary counts them
set -u
cd "$(dirname "$0")/.."

jobs=${CI_JOBS:-8}
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name: FAIL ($((SECONDS - start)) s)"
    fi
}

# a sign-off run passes here when its verdict is PARTIAL or OPEN, never on a crash
signoff_only() {
    local log=$1
    shift
    mkdir -p "$(dirname "$log")"
    signoff run "$@" > "$log" 2>&1
    local status=$?
    tail -n 30 "$log"
    [ $status -eq 0 ] && grep -Eq '^SIGNOFF (PARTIAL|OPEN|PASS)' "$log"
}

# generated cases equal what their generator writes now
cases_current() {
    rm -rf build/ci/cases
    mkdir -p build/ci/cases
    python3 tests/gen_cases.py --out build/ci/cases > build/ci/gen_cases.log 2>&1 || return 1
    diff -rq tests/cases build/ci/cases --exclude README.rst
}

step "model self-checks" python3 tests/test_model.py
step "generated cases current" cases_current
step "sign-off lock, design, bench, coverage, mutants (top)" \
    signoff_only build/ci/signoff_top.log signoff/dec_top.toml --only lock,design,bench,coverage,mutants \
    --out build/signoff/ci_top -j "$jobs"
step "isolation and slot field checker (top RTL)" make iso-check
step "sign-off lock and design (tile)" \
    signoff_only build/ci/signoff_tile.log signoff/dec_tile.toml --only lock,design \
    --out build/signoff/ci_tile -j "$jobs"
step "tile flow through placement, constraint and supply checks, equivalence" make ci-flow place-tile
step "floorplan and scan targets (tile)" make floorplan-check-tile
step "early sign-off (tile, placed)" \
    signoff_only build/ci/early_tile.log signoff/dec_tile.toml --early build/tile/3_place.def \
    --out build/signoff/ci_tile_early -j "$jobs"
step "top synthesis" make synth-top
step "early sign-off (top, synthesized)" \
    signoff_only build/ci/early_top.log signoff/dec_top.toml --early build/top/synth/dec_top.v \
    --out build/signoff/ci_top_early -j "$jobs"

# the LOCK change: its patched copy of the sources, which both products build
# on, with every case file generated there again
change=$(make -s --eval 'release-eco: ; @echo $(RELEASE_ECO)' release-eco)
step "change $change: patched sources and model self-checks" \
    bash -c "make eco-copy ECO=$change && python3 build/eco/$change/src/tests/test_model.py"

# the 1 GHz grade: its copy of the sources at 1.000 ns, the design and bench
# checks of its configurations, and the early check of its placed tile
step "1 GHz grade: sources and design files" make grade-source
step "1 GHz grade: sign-off lock, design, bench (top)" \
    signoff_only build/ci/grade_top.log signoff/dec_top_1ghz.toml --only lock,design,bench \
    --out build/signoff/ci_grade_top -j "$jobs"
step "1 GHz grade: sign-off lock and design (tile)" \
    signoff_only build/ci/grade_tile.log signoff/dec_tile_1ghz.toml --only lock,design \
    --out build/signoff/ci_grade_tile -j "$jobs"
step "1 GHz grade: tile flow through placement" make grade-place
step "1 GHz grade: early sign-off (tile, placed)" \
    signoff_only build/ci/grade_early.log signoff/dec_tile_1ghz.toml --early build/1ghz/tile/3_place.def \
    --out build/signoff/ci_grade_early -j "$jobs"

# the decode rules and the top change on both products: each product's
# copies of the sources, with their stack and case checks, every case file
# generated there again and the model self-checks, and the design and bench
# checks of the tile's and the top's configurations; the rules' directed cases
# seen to fail on release 1.5's tile function and to pass on the rules' own; the
# stack check seen to fail without the LOCK term and on a line added outside
# the top change's patch
rules=$(make -s --eval 'release-rules: ; @echo $(RELEASE_RULES)' release-rules)
top_change=$(make -s --eval 'release-top-eco: ; @echo $(RELEASE_TOP_ECO)' release-top-eco)
for product in 900mhz 1ghz; do
    tile=$([ $product = 900mhz ] && echo dec_tile || echo dec_tile_1ghz)
    top=$([ $product = 900mhz ] && echo dec_top || echo dec_top_1ghz)
    step "$rules, $product: patched sources, stack and case checks, model self-checks" \
        bash -c "make rules-$product-copy && python3 build/eco/$rules/$product/src/tests/test_model.py"
    step "$rules, $product: sign-off lock, design, bench (tile)" \
        signoff_only build/ci/rules_tile_$product.log "eco/$rules/$tile.toml" --only lock,design,bench \
        --out build/signoff/ci_rules_tile_$product -j "$jobs"
    step "$rules and $top_change, $product: top's sources, stack and case checks, model self-checks" \
        bash -c "make rules-$product-top-copy \
            && python3 build/eco/$rules/$product/top_change/src/tests/test_model.py"
    step "$rules and $top_change, $product: sign-off lock, design, bench (top)" \
        signoff_only build/ci/rules_top_$product.log "eco/$rules/$top.toml" --only lock,design,bench \
        --out build/signoff/ci_rules_top_$product -j "$jobs"
done
step "$rules: directed cases fail on release 1.5's tile function, and the check fails on the rules' own" \
    make rules-900mhz-rule-cases rules-900mhz-rule-cases-null
step "top change $top_change: stack check fails without the LOCK term" \
    make top-eco-stack-bad TOP_ECO=$top_change
step "top change $top_change: stack check passes on a second copy and fails on a line added outside the patch" \
    make top-eco-stack-outside TOP_ECO=$top_change

for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
