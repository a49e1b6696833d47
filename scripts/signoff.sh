#!/usr/bin/env bash
# ----------------------------------------------------------------------
# signoff.sh
# Release run, called by make signoff
# ----------------------------------------------------------------------
# Builds both levels to GDS (the tile first, since the top reads its
# views and layout), runs the machine's sign-off command on each, and
# then the project's own checks on the routed die. Every step runs,
# whatever the steps before it gave, except where its inputs are
# missing; the run fails if any step fails.
set -u -o pipefail
cd "$(dirname "$0")/.."

THREADS=${THREADS:-4}
results=build/release
rm -rf "${results}"
mkdir -p "${results}"

step() {
    local name=$1
    shift
    local start=${SECONDS}
    echo "release: ${name}"
    if "$@" > "${results}/${name}.log" 2>&1; then
        echo "PASS ${name} $((SECONDS - start)) s" > "${results}/${name}.result"
    else
        echo "FAIL ${name} $((SECONDS - start)) s, see ${results}/${name}.log" > "${results}/${name}.result"
    fi
}

passed() {
    grep -q '^PASS' "${results}/$1.result"
}

# ----------------------------------------------------------------------
# Layout of both levels
# ----------------------------------------------------------------------
step layout_mauke_tile make --no-print-directory THREADS="${THREADS}" views-mauke_tile build/mauke_tile/final.gds
if passed layout_mauke_tile; then
    step layout_mauke_fr make --no-print-directory THREADS="${THREADS}" build/mauke_fr/final.gds
else
    echo "FAIL layout_mauke_fr not run, the tile's layout failed" > "${results}/layout_mauke_fr.result"
fi

# ----------------------------------------------------------------------
# Sign-off of each level, and the checks that need only one level
# ----------------------------------------------------------------------
step signoff_mauke_tile signoff run signoff/mauke_tile.toml --out build/signoff/mauke_tile
step signoff_mauke_fr   signoff run signoff/mauke_fr.toml   --out build/signoff/mauke_fr
step scan_shift_mauke_tile make --no-print-directory scan-shift-mauke_tile
step scan_shift_mauke_fr   make --no-print-directory scan-shift-mauke_fr
step reset_four_state      make --no-print-directory reset-four-state

# ----------------------------------------------------------------------
# Checks of the whole die
# ----------------------------------------------------------------------
step flat_timing make --no-print-directory flat-timing
step check_die   make --no-print-directory check-die
step ir_sum      make --no-print-directory ir-sum

# ----------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------
failed=0
for result in "${results}"/*.result; do
    cat "${result}"
    passed "$(basename "${result}" .result)" || failed=$((failed + 1))
done
if [ "${failed}" -ne 0 ]; then
    echo "release: ${failed} steps failed"
    exit 1
fi
echo "release: every step passed"
