#!/bin/sh
# Bench runs at several core periods, outside sign-off.
# usage: tb/period_sweep.sh OUT_DIR [RTL_DIR] [PERIODS...]
set -eu

out=${1:?output folder}
rtl=${2:-rtl}
shift 2 2>/dev/null || shift $#
periods=${*:-0.99 0.995 0.999 1.0 1.005 1.01 1.05 1.1 1.111}
threads=${THREADS:-3}
root=$(pwd)

# build as sign-off does
mkdir -p "$out"
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
: > "$out/files.f"
for file in $files; do
    echo "$rtl/${file#rtl/}" >> "$out/files.f"
done
echo tests/models/ICGx1_ASAP7_75t_R.v >> "$out/files.f"
echo tb/tdisp_ref.sv >> "$out/files.f"
echo tb/tdisp_tb.sv >> "$out/files.f"
verilator --binary --timing -j "$threads" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module tdisp_tb -f "$out/files.f" --Mdir "$out/obj" -o sim > "$out/build.log" 2>&1

# every test of the bench runs at every period, THREADS at a time: a run of
# several tests is split, and its own period is dropped
python3 - > "$out/runs.txt" <<'LIST'
import json
runs = []
for args in json.load(open("design.json"))["bench"]["plusargs"]:
    words = [w for w in args.split() if not w.startswith("+period_ns=")]
    tests = [w for w in words if w.startswith("+test=")][0][6:].split(",")
    others = [w for w in words if not w.startswith("+test=")]
    for test in tests:
        run = " ".join(["+test=" + test] + others)
        if run not in runs:
            runs.append(run)
print("\n".join(runs))
LIST
for period in $periods; do
    while read -r args; do
        name=$(echo "$args" | tr -d '+' | tr ' =' ',=')
        echo "$period|$args|$out/$period/$name.log"
    done < "$out/runs.txt"
done > "$out/jobs.txt"
cut -d'|' -f1 "$out/jobs.txt" | sort -u | while read -r period; do mkdir -p "$out/$period"; done

tr '\n' '\0' < "$out/jobs.txt" | xargs -0 -P "$threads" -I{} sh -c '
    job="{}"
    period=${job%%|*}; rest=${job#*|}; args=${rest%%|*}; log=${rest#*|}
    start=$(date +%s.%N)
    timeout 120 '"$out"'/obj/sim $args +period_ns=$period > "$log" 2>&1 || true
    end=$(date +%s.%N)
    echo "seconds $(echo "$end - $start" | bc)" >> "$log"
'

# table: one row a run, one column a period
{
    printf '%-28s' run
    for period in $periods; do printf ' %-8s' "$period"; done
    echo
    while read -r args; do
        name=$(echo "$args" | tr -d '+' | tr ' =' ',=')
        printf '%-28s' "$args"
        for period in $periods; do
            log="$out/$period/$name.log"
            if grep -q '^BENCH PASS' "$log" && ! grep -q 'BENCH FAIL' "$log"; then verdict=pass
            else verdict="FAIL($(grep -c '^BENCH FAIL ' "$log"))"; fi
            printf ' %-8s' "$verdict"
        done
        echo
    done < "$out/runs.txt"
} | tee "$out/table.txt"
