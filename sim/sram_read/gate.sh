#!/usr/bin/env bash
# ==============================================================================
# gate.sh    Read estimate of the other-memory gate
# ==============================================================================
# Each job is one macro, one corner and one deck of gate_decks.py, on the
# macro's reduced extracted netlist, one core each. A job is named
# MACRO_PROCESS_DECK or MACRO_PROCESS_DECK_LOAD: MACRO 8x1024 (the current
# macro) or 32x256 (sky130_sram_1kbyte_1rw1r_32x256_8); PROCESS ss, tt or ff;
# DECK lookups, selected, park0 or park3 (the park schedule writing lane 0 or
# 3; the 8x1024 has one lane); LOAD the capacitance on each read pin in fF,
# 6.89 if not given. Without names, every deck of both macros runs at ss.
# --measure only measures earlier runs again, and --report only writes the
# table from earlier logs.
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
build=${SRAM_GATE_BUILD:-$here/../../build/sram_gate}
models=$PDK_ROOT/sky130A/libs.tech/combined/sky130.lib.spice

# One job holds about 4.7 GB (8x1024) or 6.2 GB (32x256), most of it the
# models, and twelve side by side once met the machine's 48 GB. Six 32x256
# jobs take about 37 GB.
jobs=${SRAM_GATE_JOBS:-6}

# Read time allowed after the port clock's falling edge, in ns: the latest
# right bit of run sram_whole_period at ss, plus the smallest routed port 1
# read-path slack at ss of run r30 (SRAM 1's dout1[0] to the sequencer, with
# the read derate, make timing-reads), less a mux4_1's worst data arc at ss
# in that path with sign-off's late derate of 1.05 (1.682 ns, make
# timing-reads).
read_time=8.26
read_slack=${SRAM_GATE_SLACK:-2.334}
lane_mux=${SRAM_GATE_MUX:-1.766}

# The port clock's least high pulse at a macro pin at ss in run r30, in ns,
# which the high pulse derived from the precharge's own end must fit.
pin_pulse=${SRAM_GATE_PULSE:-12.999}

declare -A macro_name=(
    [8x1024]=sky130_sram_1kbyte_1rw1r_8x1024_8
    [32x256]=sky130_sram_1kbyte_1rw1r_32x256_8
)
declare -A rows_words=(
    [8x1024]="0xa5 0x5a"
    [32x256]="0xa5a5a5a5 0x5a5a5a5a"
)

all_jobs=()
for deck in lookups selected park0; do all_jobs+=("8x1024_ss_$deck"); done
for deck in lookups selected park0 park3; do all_jobs+=("32x256_ss_$deck"); done

allowed() {
    if [ -z "$read_slack" ] || [ -z "$lane_mux" ] || [ -z "$pin_pulse" ]; then
        echo "gate.sh: SRAM_GATE_SLACK, SRAM_GATE_MUX and SRAM_GATE_PULSE must give the read-path slack," \
             "the lane multiplexer's delay and the port clock's high pulse (ns)" >&2
        exit 1
    fi
    python3 -c "print(f'{($read_time + $read_slack - $lane_mux) * 1e-9:.6e}')"
}

decks() {
    local job=$1 key process deck load lane vsupply
    IFS=_ read -r key process deck load <<< "$job"
    lane=0
    case $deck in
        park0) deck=park ;;
        park3) deck=park lane=3 ;;
    esac
    vsupply=$(corner_supply "$process")
    python3 "$here/gate_decks.py" "${macro_name[$key]}" "$deck" "$lane" "$vsupply" \
        "$(allowed)" "$build/$job"
}

corner_supply() {
    case $1 in
        ss) echo 1.60 ;;
        tt) echo 1.80 ;;
        ff) echo 1.95 ;;
        *) echo "unknown corner $1" >&2; return 1 ;;
    esac
}

run_job() {
    local job=$1 key process deck load vsupply temperature folder a b
    IFS=_ read -r key process deck load <<< "$job"
    vsupply=$(corner_supply "$process")
    case $process in
        ss) temperature=100 ;;
        ff) temperature=-40 ;;
        tt) temperature=25 ;;
    esac
    read -r a b <<< "${rows_words[$key]}"
    folder=$build/$job
    rm -rf "$folder"
    mkdir -p "$folder"
    cat > "$folder/corner.spice" <<END
.lib $models $process
* the macro is in array.spice
.temp $temperature
.param vsupply = $vsupply
.param cload = ${load:-6.89}f
END
    python3 "$here/reduce_extracted.py" "$build/extract_$key/macro_flat.spice" "$folder" \
        "$vsupply" 42,85,21,106 "$b,$a,$b,$a" "$b" 173 341 "${macro_name[$key]}" \
        > "$folder/reduce.log"
    decks "$job"
    local begin=$SECONDS
    (cd "$folder" && OMP_NUM_THREADS=1 ngspice -b -n \
        -D ngbehavior=hsa -D ng_nomodcheck -D num_threads=1 \
        -r whole_period.raw "$here/sram_gate.spice" > simulation.log 2>&1) || true
    (cd "$folder" && ngspice -b -n measures.cir > ngspice.log 2>&1) || true
    echo "$((SECONDS - begin))" > "$folder/seconds"
}

measure_job() {
    local folder=$build/$1
    decks "$1"
    (cd "$folder" && ngspice -b -n measures.cir > ngspice.log 2>&1) || true
}

mode=run
case ${1:-} in
    --report) mode=report; shift ;;
    --measure) mode=measure; shift ;;
esac
selected=("$@")
[ ${#selected[@]} -gt 0 ] || selected=("${all_jobs[@]}")
allowed > /dev/null
case $mode in
    run)
        for key in $(printf '%s\n' "${selected[@]}" | cut -d_ -f1 | sort -u); do
            "$here/extract_macro.sh" "$build/extract_$key" "${macro_name[$key]}"
        done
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
        ;;
    measure)
        for job in "${selected[@]}"; do measure_job "$job"; done
        ;;
esac
python3 "$here/gate_report.py" "$build" "$read_time" "$read_slack" "$lane_mux" "$pin_pulse" "${selected[@]}"
