#!/usr/bin/env bash
# ==============================================================================
# run.sh    Runs the SRAM read deck at two corners
# ==============================================================================
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
build=${SRAM_READ_BUILD:-$here/../../build/sram_spice}
macro=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/spice/sky130_sram_1kbyte_1rw1r_8x1024_8.spice
models=$PDK_ROOT/sky130A/libs.tech/combined/sky130.lib.spice

# ------------------------------------------------------------------------------
# Reduced array
# ------------------------------------------------------------------------------
# Only row 85 and the eight columns at column address 5 (physical columns
# 8j+5) are instanced. Row 85 holds 0xa5 and every other cell of those
# columns holds the opposite bit, which is the worst case for bit-line leakage.
write_array() {
    local vsupply=$1 folder=$2
    awk -v vsupply="$vsupply" -v row=85 -v column=5 -v word=165 -v start=341 \
        -v array="$folder/array.spice" -v states="$folder/cells.ic" 'BEGIN {
        for (r = 0; r < 128; r++) for (c = 0; c < 64; c++) {
            if (r != row && c % 8 != column) continue
            bit = int(word / 2 ^ int(c / 8)) % 2
            if (r != row) bit = 1 - bit
            name = "xcell_r" r "_c" c
            printf "%s vccd1 vccd1 bl_1_%d br_1_%d 0 wl_1_%d vccd1 0 sky130_fd_bd_sram__openram_dp_cell\n", \
                name, c, c, r > array
            printf ".ic v(%s.q)=%g v(%s.q_bar)=%g\n", \
                name, bit * vsupply, name, (1 - bit) * vsupply > states
        }

        # The operating point is found with the clock low, where the register
        # slaves hold and have no unique solution. They are set to word 341
        # and a deselected port, so no word line is enabled before the first
        # rising edge.
        for (i = 0; i < 10; i++) {
            bit = int(start / 2 ^ i) % 2
            flop = i < 3 ? "xcolumn1.xdff_r0_c" i : "xrow1.xdff_r" i - 3 "_c0"
            printf ".ic v(a1_%d)=%g v(%s.on)=%g\n", \
                i, bit * vsupply, flop, (1 - bit) * vsupply > states
        }
        printf ".ic v(xcontrol1.xctrl_dffs.xdff_r0_c0.qint)=%g", vsupply > states
        printf " v(xcontrol1.xctrl_dffs.xdff_r0_c0.xdff_buf_dff.on)=0\n" > states
    }'
}

# ------------------------------------------------------------------------------
# Array wiring
# ------------------------------------------------------------------------------
# The kit's netlist has no wiring and no junction areas in the cells. One cell
# of the array layout is extracted, and the capacitance of its port 1 bit line,
# its port 1 word line and its two storage nodes (to ground and all coupling,
# plus junctions at the latch models' tt coefficients) is added as one lumped
# capacitor per line and per node. Coupling across cell edges is not counted.
extract_cell() {
    local folder=$build/extract
    mkdir -p "$folder"
    printf '%s\n' \
        "addpath $PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/mag" \
        "load sky130_fd_bd_sram__openram_dp_cell_2" \
        "extract path ." \
        "extract all" \
        "quit -noprompt" > "$folder/extract.tcl"
    (cd "$folder" && magic -dnull -noconsole \
        -rcfile "$PDK_ROOT/sky130A/libs.tech/magic/sky130A.magicrc" extract.tcl \
        > magic.log 2>&1)

    # Lengths are in 0.005 um units and capacitances in aF. The storage nodes
    # are found beside the port 1 access devices, whose gate is WL1.
    local ext=$folder/sky130_fd_bd_sram__openram_dp_cell_2.ext
    awk '
        function bare(name) { gsub(/"/, "", name); return name }
        FNR == NR {
            if ($1 == "device") for (i = 1; i + 6 <= NF; i++) if ($i == "\"WL1\"") {
                if (bare($(i + 3)) == "BL1") q = bare($(i + 6))
                if (bare($(i + 3)) == "BR1") qbar = bare($(i + 6))
            }
            next
        }
        FNR == 1 { total["BL1"] = total["WL1"] = total[q] = total[qbar] = 0 }
        $1 == "node" && (bare($2) in total) { total[bare($2)] += $4 }
        $1 == "cap" {
            if (bare($2) in total) total[bare($2)] += $4
            if (bare($3) in total) total[bare($3)] += $4
        }
        $1 == "device" {
            area = $2 ~ /pfet/ ? 740.79 : 1345.9
            side = $2 ~ /pfet/ ? 98.8 : 36.0
            for (i = 1; i + 2 <= NF; i++) if ((bare($i) in total) && $(i + 2) ~ /^[0-9]+,[0-9]+$/) {
                split($(i + 2), size, ",")
                total[bare($i)] += size[1] * 0.005 ^ 2 * area + size[2] * 0.005 * side
            }
        }
        END {
            if (q == "" || qbar == "") exit 1
            printf "%.4f %.4f %.4f %.4f\n", total["BL1"] / 1000, total["WL1"] / 1000, \
                total[q] / 1000, total[qbar] / 1000
        }
    ' "$ext" "$ext" > "$folder/cell_caps"
}

# A bit line passes 128 cells and two dummy rows, a replica bit line 130
# cells, and a word line 64 cells and the two replica columns.
write_wiring() {
    local folder=$1
    awk -v caps="$(cat "$build/extract/cell_caps")" '
        BEGIN {
            split(caps, cell, " ")
            bitline = 130 * cell[1]
            wordline = 66 * cell[2]
            for (c = 0; c < 64; c++) {
                printf "cwire_bl_%d bl_1_%d 0 %.2ff\n", c, c, bitline
                printf "cwire_br_%d br_1_%d 0 %.2ff\n", c, c, bitline
            }
            printf "cwire_rbl rbl_bl1 0 %.2ff\n", bitline
            printf "cwire_rbr rbl_br1 0 %.2ff\n", bitline
            for (r = 0; r < 128; r++) printf "cwire_wl_%d wl_1_%d 0 %.2ff\n", r, r, wordline
            printf "cwire_rwl rbl_wl1 0 %.2ff\n", wordline
        }
        {
            printf "cwire_q_%s %s.q 0 %.3ff\n", $1, $1, cell[3]
            printf "cwire_qbar_%s %s.q_bar 0 %.3ff\n", $1, $1, cell[4]
        }
    ' "$folder/array.spice" > "$folder/wiring.spice"
}

# ------------------------------------------------------------------------------
# One corner
# ------------------------------------------------------------------------------
run_corner() {
    local corner=$1
    local process=${corner%%_*} vsupply=1.80 temperature=25
    if [ "$process" = ss ]; then
        vsupply=1.60
        temperature=100
    fi
    local folder=$build/$corner
    rm -rf "$folder"
    mkdir -p "$folder"

    cat > "$folder/corner.spice" <<END
.lib $models $process
.include $macro
.temp $temperature
.param vsupply = $vsupply
END
    write_array "$vsupply" "$folder"
    if [[ $corner == *_wiring ]]; then
        write_wiring "$folder"
    else
        : > "$folder/wiring.spice"
    fi

    # The ngbehavior and nomodcheck settings replace the kit's spinit, and one
    # thread is used because two corners run side by side.
    local begin=$SECONDS
    (cd "$folder" && OMP_NUM_THREADS=1 ngspice -b -n \
        -D ngbehavior=hsa -D ng_nomodcheck -D num_threads=1 \
        "$here/sram_read.spice" > ngspice.log 2>&1) || true
    echo "$((SECONDS - begin))" > "$folder/seconds"
}

# ------------------------------------------------------------------------------
# Runs, two at a time
# ------------------------------------------------------------------------------
# With --report, only the table is made from the logs of an earlier run.
if [ "${1:-}" != --report ]; then
    corners=("$@")
    [ ${#corners[@]} -gt 0 ] || corners=(tt ss tt_wiring ss_wiring)

    extract_cell
    for ((i = 0; i < ${#corners[@]}; i += 2)); do
        run_corner "${corners[i]}" &
        if [ $((i + 1)) -lt ${#corners[@]} ]; then
            run_corner "${corners[i + 1]}" &
        fi
        wait
    done
fi

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------
reported=()
for corner in tt ss tt_wiring ss_wiring; do
    if [ -f "$build/$corner/ngspice.log" ]; then
        reported+=("$corner")
    fi
done
if [ ${#reported[@]} -eq 0 ]; then
    echo "no corner has a log in $build" >&2
    exit 1
fi

# A zero bit that rises above 10% of the supply counts as wrong data.
{
    read -r bitline_cell wordline_cell q_cell qbar_cell < "$build/extract/cell_caps"
    printf "cell capacitance (fF): bit line %s, word line %s, storage nodes %s and %s\n" \
        "$bitline_cell" "$wordline_cell" "$q_cell" "$qbar_cell"
    printf "%-26s" measure
    printf " %14s" "${reported[@]}"
    echo
    for name in $(grep -o '^\.meas tran [a-z0-9_]*' "$here/sram_read.spice" | awk '{print $3}'); do
        row=$(printf "%-26s" "$name")
        for corner in "${reported[@]}"; do
            value=$(awk -v name="$name" '
                { sub(/^[ \t]+/, "") }
                index($0, name "=") == 1 || index($0, name " ") == 1 {
                    sub(/^[^=]*=[ \t]*/, "")
                    split($0, field, /[ \t]+/)
                    print field[1]
                    exit
                }' "$build/$corner/ngspice.log")
            if [ -z "$value" ]; then
                value=failed
            elif [[ $name == *peak* ]]; then
                supply=1.80
                [[ $corner == ss* ]] && supply=1.60
                value=$(awk -v v="$value" -v s="$supply" \
                    'BEGIN {printf "%.3f V%s", v, (v > 0.1 * s) ? " high" : ""}')
            elif [[ $name == *level* ]]; then
                value=$(awk -v v="$value" 'BEGIN {printf "%.3f V", v}')
            else
                value=$(awk -v v="$value" 'BEGIN {printf "%.3f ns", v * 1e9}')
            fi
            row+=$(printf " %14s" "$value")
        done
        echo "$row"
    done
    row=$(printf "%-26s" run_time)
    for corner in "${reported[@]}"; do
        row+=$(printf " %14s" "$(cat "$build/$corner/seconds") s")
    done
    echo "$row"
} > "$build/summary.txt"
cat "$build/summary.txt"

# A measurement that found no crossing, or wrong data, fails the run.
if grep -q -e failed -e ' high' "$build/summary.txt"; then
    exit 1
fi
