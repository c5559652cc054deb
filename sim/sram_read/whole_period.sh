#!/usr/bin/env bash
# ==============================================================================
# whole_period.sh    Runs the whole-period port clock decks
# ==============================================================================
# Each job is one corner, one high phase and one schedule of whole_period.py,
# on the macro's reduced extracted netlist (reduce_extracted.py), one core
# each. A job is named PROCESS_VARIANT_DECK: PROCESS tt, ss or ff; VARIANT
# period (high for one core period) or long (two); DECK lookups, selected or
# park. Without names, every variant and deck runs at ss and the period
# variant at tt and ff. --report only writes the table from earlier logs.
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
build=${SRAM_READ_BUILD:-$here/../../build/sram_spice}
jobs=${SRAM_READ_JOBS:-12}
models=$PDK_ROOT/sky130A/libs.tech/combined/sky130.lib.spice
folder_of() { echo "$build/whole_period/$1"; }

all_jobs=()
for variant in period long; do
    for deck in lookups selected park; do all_jobs+=("ss_${variant}_$deck"); done
done
for process in tt ff; do
    for deck in lookups selected park; do all_jobs+=("${process}_period_$deck"); done
done

run_job() {
    local job=$1 process variant deck vsupply temperature high folder
    IFS=_ read -r process variant deck <<< "$job"
    case $process in
        ss) vsupply=1.60 temperature=100 ;;
        ff) vsupply=1.95 temperature=-40 ;;
        tt) vsupply=1.80 temperature=25 ;;
        *) echo "unknown corner in $job" >&2; return 1 ;;
    esac
    case $variant in
        period) high=1 ;;
        long) high=2 ;;
        *) echo "unknown variant in $job" >&2; return 1 ;;
    esac
    folder=$(folder_of "$job")
    rm -rf "$folder"
    mkdir -p "$folder"
    cat > "$folder/corner.spice" <<END
.lib $models $process
* the macro is in array.spice
.temp $temperature
.param vsupply = $vsupply
END
    python3 "$here/reduce_extracted.py" "$build/extract_macro/macro_flat.spice" "$folder" \
        "$vsupply" 42,85,21,106 90,165,90,165 90 173 341 > "$folder/reduce.log"
    python3 "$here/whole_period.py" "$deck" "$high" "$vsupply" "$folder"
    local begin=$SECONDS
    (cd "$folder" && OMP_NUM_THREADS=1 ngspice -b -n \
        -D ngbehavior=hsa -D ng_nomodcheck -D num_threads=1 \
        -r whole_period.raw "$here/sram_extracted.spice" > simulation.log 2>&1) || true
    (cd "$folder" && ngspice -b -n measures.cir > ngspice.log 2>&1) || true
    echo "$((SECONDS - begin))" > "$folder/seconds"
}

report_only=0
if [ "${1:-}" = --report ]; then
    report_only=1
    shift
fi
selected=("$@")
[ ${#selected[@]} -gt 0 ] || selected=("${all_jobs[@]}")
if [ $report_only = 0 ]; then
    "$here/extract_macro.sh" "$build/extract_macro"
    running=0
    for job in "${selected[@]}"; do
        run_job "$job" &
        running=$((running + 1))
        if [ $running -ge "$jobs" ]; then
            wait -n || true
            running=$((running - 1))
        fi
    done
    wait
fi
python3 "$here/whole_period_report.py" "$build/whole_period" "${selected[@]}"
