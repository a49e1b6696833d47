#!/usr/bin/env bash
# ----------------------------------------------------------------------
# signoff.sh
# Release run, called by make signoff
# ----------------------------------------------------------------------
# Builds both levels to GDS (the tile first, since the top reads its
# views and layout), runs the machine's sign-off command on each, and
# then the project's own checks on the routed die. Every step runs,
# whatever the steps before it gave, except where its inputs are
# missing. The run fails if any step fails or if a sign-off gives
# SIGNOFF OPEN. Steps that share no output run side by side.
set -u -o pipefail
cd "$(dirname "$0")/.."

# Eight threads a stage, as the layout runs of record use, so that the
# release run repeats their results.
THREADS=${THREADS:-8}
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

# A sign-off step passes only on the verdict SIGNOFF PASS. The command
# also exits 0 for SIGNOFF OPEN, which is reported as open.
signoff_step() {
    local name=$1
    shift
    local start=${SECONDS}
    local verdict
    echo "release: ${name}"
    "$@" > "${results}/${name}.log" 2>&1
    local status=$?
    verdict=$(grep -E '^SIGNOFF [A-Z]+' "${results}/${name}.log" | tail -1)
    if [ "${status}" -eq 0 ] && [[ "${verdict}" =~ ^SIGNOFF\ PASS([[:space:]]|$) ]]; then
        echo "PASS ${name} $((SECONDS - start)) s, ${verdict}" > "${results}/${name}.result"
    elif [ "${status}" -eq 0 ] && [[ "${verdict}" =~ ^SIGNOFF\ OPEN([[:space:]]|$) ]]; then
        echo "OPEN ${name} $((SECONDS - start)) s, ${verdict}" > "${results}/${name}.result"
    else
        echo "FAIL ${name} $((SECONDS - start)) s, exit ${status}, ${verdict:-no verdict}, see ${results}/${name}.log" \
            > "${results}/${name}.result"
    fi
}

passed() {
    grep -q '^PASS' "${results}/$1.result"
}

# ----------------------------------------------------------------------
# Layout of both levels
# ----------------------------------------------------------------------
# The top's synthesis needs no tile view, so it runs beside the tile's
# layout; the top's floorplan then waits for the tile's views. Each
# stage keeps its own thread count (THREADS, and the route stages'
# ROUTE_THREADS), so that its results repeat.
step synth_mauke_fr make --no-print-directory THREADS="${THREADS}" build/mauke_fr/synth.v &
synth_top=$!
step layout_mauke_tile make --no-print-directory THREADS="${THREADS}" views-mauke_tile build/mauke_tile/final.gds
wait "${synth_top}"

# The tile's sign-off and the checks that need only the tile or the RTL
# run beside the top's layout.
if passed layout_mauke_tile && passed synth_mauke_fr; then
    step layout_mauke_fr make --no-print-directory THREADS="${THREADS}" build/mauke_fr/final.gds &
    layout_top=$!
else
    echo "FAIL layout_mauke_fr not run, the tile's layout or the top's synthesis failed" > "${results}/layout_mauke_fr.result"
    layout_top=
fi
signoff_step signoff_mauke_tile    signoff run signoff/mauke_tile.toml --out build/signoff/mauke_tile
step scan_shift_mauke_tile make --no-print-directory scan-shift-mauke_tile
step reset_four_state      make --no-print-directory reset-four-state
if [ -n "${layout_top}" ]; then
    wait "${layout_top}"
fi

# ----------------------------------------------------------------------
# The top's sign-off and the checks of the whole die
# ----------------------------------------------------------------------
# Sign-off, the scan shift and the four flat timing runs read the final
# databases and write only their own folders, so they run side by side.
signoff_step signoff_mauke_fr   signoff run signoff/mauke_fr.toml   --out build/signoff/mauke_fr &
signoff_top=$!
step scan_shift_mauke_fr make --no-print-directory scan-shift-mauke_fr &
scan_top=$!
step flat_timing make --no-print-directory -j4 flat-timing
wait "${signoff_top}" "${scan_top}"
step check_die   make --no-print-directory check-die
# The drop sum reads both levels' sign-off reports.
step ir_sum      make --no-print-directory ir-sum

# ----------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------
failed=0
open=0
for result in "${results}"/*.result; do
    cat "${result}"
    if grep -q '^OPEN' "${result}"; then
        open=$((open + 1))
    elif ! passed "$(basename "${result}" .result)"; then
        failed=$((failed + 1))
    fi
done
if [ "${failed}" -ne 0 ] || [ "${open}" -ne 0 ]; then
    echo "release: ${failed} steps failed, ${open} sign-off steps open (SIGNOFF OPEN), not signed off"
    exit 1
fi
echo "release: every step passed"
