#!/usr/bin/env bash
# ----------------------------------------------------------------------
# run_bench.sh
# Build and run one level's testbench with Verilator
# ----------------------------------------------------------------------
set -u -o pipefail

cd "$(dirname "$0")/.."
level=${1:-mauke_fr}
shift || true
design=${DESIGN:-designs/$level.json}
work=${BENCH_WORK:-build/bench/$level}
threads=4

if [ ! -f "$design" ]; then
    echo "run_bench: $design not found" >&2
    exit 2
fi
for tool in verilator python3; do
    if ! command -v "$tool" >/dev/null; then
        echo "run_bench: $tool not found" >&2
        exit 2
    fi
done

# Bench and design files, runs and clock period from the design file
read_design() {
    python3 - "$design" "$1" <<'EOF'
import json, sys
design = json.load(open(sys.argv[1]))
bench = design["bench"]
item = sys.argv[2]
if item == "top":
    print(bench["top"])
elif item == "files":
    print("\n".join(design["files"] + bench["files"]))
elif item == "plusargs":
    print("\n".join(bench["plusargs"]))
elif item == "period":
    print(design["clocks"][0]["period_ns"])
EOF
}

top=$(read_design top) || exit 2
mapfile -t files < <(read_design files)
mapfile -t runs < <(read_design plusargs)
period=$(read_design period) || exit 2
if [ "$#" -gt 0 ]; then
    runs=("$*")
fi
if [ "${#files[@]}" -eq 0 ] || [ "${#runs[@]}" -eq 0 ]; then
    echo "run_bench: $design lists no files or no runs" >&2
    exit 2
fi

# Build
mkdir -p "$work"
start=$(date +%s%N)
# -O1 keeps the C++ compile of the flattened top to minutes; -Os can take
# far longer on its largest unit.
if ! TMPDIR=/tmp verilator --binary --timing -Wno-fatal -j "$threads" --timescale 1ns/1ps \
        -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1" --top-module "$top" -Mdir "$work/obj" -o "$top" "${files[@]}" >"$work/build.log" 2>&1; then
    echo "run_bench: build failed, see $work/build.log" >&2
    exit 1
fi
printf 'build   %6d s\n' $(( ($(date +%s%N) - start) / 1000000000 ))

# Runs
failures=0
total=0
for run in "${runs[@]}"; do
    name=$(echo "$run" | tr -d '+' | tr ' ' ',')
    log="$work/$name.log"
    start=$(date +%s%N)
    # Word splitting of $run is intended: one entry holds several plusargs
    # shellcheck disable=SC2086
    timeout 120 "$work/obj/$top" $run "+period_ns=$period" >"$log" 2>&1
    status=$?
    milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))
    total=$((total + milliseconds))
    last=$(grep -v -e '^- ' -e '^$' "$log" | tail -n 1)
    if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
        verdict=PASS
    else
        verdict=FAIL
        failures=$((failures + 1))
    fi
    printf '%-4s %4d.%03d s  %s\n' "$verdict" $((milliseconds / 1000)) $((milliseconds % 1000)) "$run"
    grep '^FIGURE' "$log" | sed 's/^/           /'
done
printf 'runs %4d.%03d s, %d of %d failed\n' $((total / 1000)) $((total % 1000)) "$failures" "${#runs[@]}"
[ "$failures" -eq 0 ]
