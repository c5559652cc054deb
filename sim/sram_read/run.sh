#!/usr/bin/env bash
# ==============================================================================
# run.sh    Runs the SRAM port clock and read decks
# ==============================================================================
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
build=${SRAM_READ_BUILD:-$here/../../build/sram_spice}
jobs=${SRAM_READ_JOBS:-6}
macro=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/spice/sky130_sram_1kbyte_1rw1r_8x1024_8.spice
models=$PDK_ROOT/sky130A/libs.tech/combined/sky130.lib.spice

# Without an option the port clock deck runs at every corner. --rev-a runs
# the deck of the earlier half-cycle clocking, whose folders and table are
# kept apart. --report only makes the table from the logs of an earlier run,
# and --measure first measures the waveforms of the corners it names again.
deck=sram_port_clock
if [ "${1:-}" = --rev-a ]; then
    deck=sram_read
    shift
fi
report_only=0
if [ "${1:-}" = --report ]; then
    report_only=1
    shift
fi
if [ $deck = sram_read ]; then
    all_corners=(tt ss tt_wiring ss_wiring)
    build=$build/rev_a
else
    all_corners=(tt ss ff tt_wiring ss_wiring ff_wiring tt_layout ss_layout ff_layout tt_extracted ss_extracted ff_extracted)
fi

# ------------------------------------------------------------------------------
# Access schedule
# ------------------------------------------------------------------------------
# One line per port clock pulse, in core_clk cycles. An access in cycle k
# registers at kT + T/2, reads from (k+1)T and is sampled at (k+2)T, and the
# park pulse in cycle k+2 registers the chip select off. Every word is at
# column address 5. An access with a label is measured, and hz marks the
# write made while port 1 is left selected on the same row.
schedule() {
    cat <<'END'
# port cycle access row word label
1      0    read   42  0x5a  -
0      0    read   21  0x5a  -
1      2    park   -   -     -
0      2    park   -   -     -
1      5    read   85  0xa5  p1_park
0      5    read   106 0xa5  p0_park
1      7    park   -   -     -
0      7    park   -   -     -
1      8    read   42  0x5a  p1_next
0      8    read   21  0x5a  p0_next
1      10   park   -   -     -
0      10   park   -   -     -
0      11   write  42  0xa5  p0_write
0      13   park   -   -     -
1      13   read   42  0xa5  p1_back
1      15   park   -   -     -
1      16   read   21  0x5a  p1_again
0      17   write  21  0xa5  hz_write
END
}

# ------------------------------------------------------------------------------
# Reduced array
# ------------------------------------------------------------------------------
# The eight columns at column address 5 (physical columns 8j+5) are kept in
# every row, and the rows that are accessed are kept whole. Rows 42, 85, 21
# and 106 hold 0x5a, 0xa5, 0x5a and 0xa5, and every other cell of the read
# columns holds 0x5a, the opposite of the words read after a park. The rev A
# deck keeps row 85 whole and every other row holds the opposite of 0xa5.
write_array() {
    local vsupply=$1 folder=$2 rows words start0 start1
    if [ $deck = sram_read ]; then
        rows="85" words="165" start0=-1 start1=341
    else
        rows="42 85 21 106" words="90 165 90 165" start0=173 start1=341
    fi
    awk -v vsupply="$vsupply" -v rows="$rows" -v words="$words" -v column=5 \
        -v start0="$start0" -v start1="$start1" -v other=90 \
        -v array="$folder/array.spice" -v states="$folder/cells.ic" '
    function bitof(value, i) { return int(value / 2 ^ i) % 2 }
    function flops(port, address,    i, flop) {
        for (i = 0; i < 10; i++) {
            flop = i < 3 ? "xcolumn" port ".xdff_r0_c" i : "xrow" port ".xdff_r" i - 3 "_c0"
            printf ".ic v(a%d_%d)=%g v(%s.on)=%g\n", port, i, bitof(address, i) * vsupply, \
                flop, (1 - bitof(address, i)) * vsupply > states
        }
    }
    BEGIN {
        n = split(rows, row, " ")
        split(words, word, " ")
        for (i = 1; i <= n; i++) held[row[i]] = word[i]
        for (r = 0; r < 128; r++) for (c = 0; c < 64; c++) {
            if (!(r in held) && c % 8 != column) continue
            if (r in held) bit = bitof(held[r], int(c / 8))
            else if (start0 < 0) bit = 1 - bitof(held[85], int(c / 8))
            else bit = bitof(other, int(c / 8))
            name = "xcell_r" r "_c" c
            if (start0 < 0)
                printf "%s vccd1 vccd1 bl_1_%d br_1_%d 0 wl_1_%d vccd1 0 sky130_fd_bd_sram__openram_dp_cell\n", \
                    name, c, c, r > array
            else
                printf "%s bl_0_%d br_0_%d bl_1_%d br_1_%d wl_0_%d wl_1_%d vccd1 0 sky130_fd_bd_sram__openram_dp_cell\n", \
                    name, c, c, c, c, r, r > array
            printf ".ic v(%s.q)=%g v(%s.q_bar)=%g\n", \
                name, bit * vsupply, name, (1 - bit) * vsupply > states
        }

        # The operating point is found with the clocks low, where the register
        # slaves hold and have no unique solution. They are set to the first
        # address and a deselected port, so no word line is enabled before the
        # first rising edge. Port 0 also registers a read, a clear data word
        # and the write mask set.
        flops(1, start1)
        printf ".ic v(xcontrol1.xctrl_dffs.xdff_r0_c0.qint)=%g", vsupply > states
        printf " v(xcontrol1.xctrl_dffs.xdff_r0_c0.xdff_buf_dff.on)=0\n" > states
        if (start0 < 0) exit
        flops(0, start0)
        for (i = 0; i < 2; i++) {
            printf ".ic v(xcontrol0.xctrl_dffs.xdff_r%d_c0.qint)=%g", i, vsupply > states
            printf " v(xcontrol0.xctrl_dffs.xdff_r%d_c0.xdff_buf_dff.on)=0\n", i > states
        }
        for (i = 0; i < 8; i++)
            printf ".ic v(bank_din0_%d)=0 v(xdin0.xdff_r0_c%d.on)=%g\n", i, i, vsupply > states
        printf ".ic v(bank_wmask0)=%g v(xmask0.xdff_r0_c0.on)=0\n", vsupply > states

        # With the precharge off and every word line low, the bit lines, the
        # column mux outputs and the replica bit lines float, so they start
        # precharged. Without this the operating point had not converged after
        # 35 minutes at four of six corners. At ff it still had not converged
        # in runs of 29 minutes with these values, nor of 70 minutes with a
        # 1 Tohm shunt on every node as well.
        for (p = 0; p < 2; p++) {
            for (c = 0; c < 64; c++) printf ".ic v(bl_%d_%d)=%g v(br_%d_%d)=%g\n", p, c, vsupply, p, c, vsupply > states
            for (j = 0; j < 8; j++)
                printf ".ic v(xdata%d.bl_out_%d)=%g v(xdata%d.br_out_%d)=%g\n", p, j, vsupply, p, j, vsupply > states
            printf ".ic v(rbl_bl%d)=%g v(rbl_br%d)=%g\n", p, vsupply, p, vsupply > states
        }
        printf ".ic v(rbl_bl_1_0)=%g v(rbl_br_1_0)=%g v(rbl_bl_0_1)=%g v(rbl_br_0_1)=%g\n", \
            vsupply, vsupply, vsupply, vsupply > states
    }'
}

# ------------------------------------------------------------------------------
# Array wiring
# ------------------------------------------------------------------------------
# The kit's netlist has no wiring and no junction areas in the cells. One cell
# of the array layout is extracted, and the capacitance of its bit lines, its
# word lines and its two storage nodes (to ground and all coupling, plus
# junctions at the latch models' tt coefficients) is added as one lumped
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
        FNR == 1 {
            split("BL1 BR1 WL1 BL0 BR0 WL0", line, " ")
            for (i in line) total[line[i]] = 0
            total[q] = total[qbar] = 0
        }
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
            printf "%.4f %.4f %.4f %.4f %.4f %.4f %.4f %.4f\n", total["BL1"] / 1000, \
                total["WL1"] / 1000, total[q] / 1000, total[qbar] / 1000, total["BR1"] / 1000, \
                total["BL0"] / 1000, total["BR0"] / 1000, total["WL0"] / 1000
        }
    ' "$ext" "$ext" > "$folder/cell_caps"
}

# The layout corners take the capacitance of the macro's nets from a flat
# extraction of the kit's layout, with the wiring and coupling of every net
# and the junction areas of every device (layout_wiring.py), in place of the
# one extracted cell. The extraction takes about five minutes and is kept
# between runs.
extract_macro() {
    local folder=$build/extract_macro
    "$here/extract_macro.sh" "$folder"
    python3 "$here/layout_wiring.py" "$folder/macro_flat.spice" \
        "$folder/wiring.spice" "$folder/wiring_table.txt"
}

# A bit line passes 128 cells and two dummy rows, a replica bit line 130
# cells, and a word line 64 cells and the two replica columns. Both lines of a
# pair take the larger of their two cell values. The single cell puts VDD
# beside BL1 and BR0 only, and the neighbours that face BR1 and BL0 in the
# array are not extracted, so the smaller value lacks that coupling. The rev A
# deck has no port 0 lines.
write_wiring() {
    local folder=$1
    local both=1
    [ $deck = sram_port_clock ] || both=0
    awk -v caps="$(cat "$build/extract/cell_caps")" -v both=$both '
        function line(name, node, cells, per) { printf "cwire_%s %s 0 %.2ff\n", name, node, cells * per }
        function larger(a, b) { return a > b ? a : b }
        BEGIN {
            split(caps, cell, " ")
            bl[1] = br[1] = larger(cell[1], cell[5]); wl[1] = cell[2]
            bl[0] = br[0] = larger(cell[6], cell[7]); wl[0] = cell[8]
            for (p = 1; p >= 1 - both; p--) {
                for (c = 0; c < 64; c++) {
                    line("bl" p "_" c, "bl_" p "_" c, 130, bl[p])
                    line("br" p "_" c, "br_" p "_" c, 130, br[p])
                }
                for (r = 0; r < 128; r++) line("wl" p "_" r, "wl_" p "_" r, 66, wl[p])
                line("rbl" p, "rbl_bl" p, 130, bl[p])
                line("rbr" p, "rbl_br" p, 130, br[p])
                line("rwl" p, "rbl_wl" p, 66, wl[p])
            }
            if (both) {
                line("rbl_1_0", "rbl_bl_1_0", 130, bl[1])
                line("rbr_1_0", "rbl_br_1_0", 130, br[1])
                line("rbl_0_1", "rbl_bl_0_1", 130, bl[0])
                line("rbr_0_1", "rbl_br_0_1", 130, br[0])
            }
        }
        {
            printf "cwire_q_%s %s.q 0 %.3ff\n", $1, $1, cell[3]
            printf "cwire_qbar_%s %s.q_bar 0 %.3ff\n", $1, $1, cell[4]
        }
    ' "$folder/array.spice" > "$folder/wiring.spice"
}

# ------------------------------------------------------------------------------
# Stimulus and checks from the schedule
# ------------------------------------------------------------------------------
# Pins change 1 ns after the core_clk edge that starts the cycle. Each port
# clock pulse crosses half supply at kT + T/2 and (k+1)T. The checks are
# written with absolute times in seconds.
write_schedule() {
    local vsupply=$1 folder=$2
    schedule | awk -v vsupply="$vsupply" -v period=13.333e-9 -v ramp=0.1e-9 \
        -v allowed=12.23e-9 -v hold=1e-9 -v column=5 \
        -v stimulus="$folder/stimulus.spice" -v checks="$folder/checks.spice" \
        -v measures="$folder/measures.cir" '
    function bitof(value, i) { return int(value / 2 ^ i) % 2 }
    function hex(text,    i, value) {
        value = 0
        for (i = 3; i <= length(text); i++) value = 16 * value + index("0123456789abcdef", substr(text, i, 1)) - 1
        return value
    }
    function change(signal, time, value) {
        if (!(signal in level)) { level[signal] = value; points[signal] = "0 " value; return }
        if (level[signal] == value) return
        points[signal] = points[signal] sprintf(" %.6e %g %.6e %g", time, level[signal], time + ramp, value)
        level[signal] = value
    }
    function pulse(port, k,    rise, fall) {
        rise = k * period + period / 2 - ramp / 2
        fall = (k + 1) * period - ramp / 2
        clock[port] = clock[port] sprintf(" %.6e 0 %.6e %g %.6e %g %.6e 0", \
            rise, rise + ramp, vsupply, fall, vsupply, fall + ramp)
    }
    function pins(port, k, address, word, write,    i) {
        change("csb" port, k * period + 1e-9, 0)
        change("csb" port, (k + 1) * period + 1e-9, vsupply)
        for (i = 0; i < 10; i++) change("addr" port "_" i, k * period + 1e-9, bitof(address, i) * vsupply)
        if (port != 0) return
        change("web0", k * period + 1e-9, write ? 0 : vsupply)
        change("web0", (k + 1) * period + 1e-9, vsupply)
        if (write) for (i = 0; i < 8; i++) change("din0_" i, k * period + 1e-9, bitof(word, i) * vsupply)
    }
    function save(node) { if (!(node in saved)) { saved[node]; printf ".save v(%s)\n", node > checks } }
    function meas(text) { print "meas tran " text > measures }

    # Reads: every bit, the self-timed steps, the precharge, and the sense
    # amplifier and column mux of bits 0 and 1 when the sense enable rises,
    # where a positive difference reads a 1.
    function read_checks(label, port, k, row, word,    fall, rise, sample, j, tail, sense, clk) {
        fall = (k + 1) * period; rise = k * period + period / 2; sample = (k + 2) * period
        clk = "v(clk" port ") val=" vsupply / 2
        for (j = 0; j < 8; j++) {
            if (bitof(word, j)) {
                meas(sprintf("%s_read_b%d trig %s fall=1 td=%.6e targ v(dout%d_%d) val=%g rise=1 td=%.6e", \
                    label, j, clk, fall - 1e-9, port, j, vsupply / 2, fall))
                meas(sprintf("%s_low_b%d min v(dout%d_%d) from=%.6e to=%.6e", \
                    label, j, port, j, fall + allowed, sample + hold))
                tail = sprintf("val=%g fall=1", 0.9 * vsupply)
            } else {
                meas(sprintf("%s_peak_b%d max v(dout%d_%d) from=%.6e to=%.6e", \
                    label, j, port, j, fall, sample + hold))
                tail = sprintf("val=%g rise=1", 0.1 * vsupply)
            }
            if (later[port] + 0 > k + 0)
                meas(sprintf("%s_hold_b%d trig v(core_clk) val=%g rise=1 td=%.6e targ v(dout%d_%d) %s td=%.6e", \
                    label, j, vsupply / 2, sample - 1e-9, port, j, tail, sample))
            save("dout" port "_" j)
        }
        meas(sprintf("%s_precharge trig %s rise=1 td=%.6e targ v(p_en_bar%d) val=%g rise=1 td=%.6e", \
            label, clk, rise - 1e-9, port, vsupply / 2, rise))
        meas(sprintf("%s_wordline trig %s fall=1 td=%.6e targ v(wl_%d_%d) val=%g rise=1 td=%.6e", \
            label, clk, fall - 1e-9, port, row, vsupply / 2, fall))
        meas(sprintf("%s_replica trig %s fall=1 td=%.6e targ v(rbl_bl%d) val=%g fall=1 td=%.6e", \
            label, clk, fall - 1e-9, port, vsupply / 2, fall))
        meas(sprintf("%s_s_en trig %s fall=1 td=%.6e targ v(s_en%d) val=%g rise=1 td=%.6e", \
            label, clk, fall - 1e-9, port, vsupply / 2, fall))
        meas(sprintf("%s_level_bl find v(bl_%d_%d) at=%.6e", label, port, column, fall))
        meas(sprintf("%s_level_br find v(br_%d_%d) at=%.6e", label, port, column, fall))
        meas(sprintf("%s_level_rbl find v(rbl_bl%d) at=%.6e", label, port, fall))
        sense = port ? "xdata1.xsense_amp_array1" : "xdata0.xsense_amp_array0"
        for (j = 0; j < 2; j++) {
            if (!((port, j) in sensed)) {
                sensed[port, j]
                printf "let sense%d_%d = v(%s.xsa_d%d.dint) - v(%s.xsa_d%d.dint_bar)\n", \
                    port, j, sense, j, sense, j > measures
                printf "let mux%d_%d = v(xdata%d.bl_out_%d) - v(xdata%d.br_out_%d)\n", \
                    port, j, port, j, port, j > measures
            }
            meas(sprintf("%s_level_sa_b%d find sense%d_%d when v(s_en%d)=%g rise=1 td=%.6e", \
                label, j, port, j, port, vsupply / 2, fall))
            meas(sprintf("%s_level_mux_b%d find mux%d_%d when v(s_en%d)=%g rise=1 td=%.6e", \
                label, j, port, j, port, vsupply / 2, fall))
            save(sense ".xsa_d" j ".dint"); save(sense ".xsa_d" j ".dint_bar")
            save("xdata" port ".bl_out_" j); save("xdata" port ".br_out_" j)
        }
        save("clk" port); save("p_en_bar" port); save("s_en" port); save("wl_en" port)
        save("rbl_bl" port); save("wl_" port "_" row); save("bl_" port "_" column)
        save("br_" port "_" column); save("bl_" port "_" column + 8); save("br_" port "_" column + 8)
    }

    # Writes: the storage node of each bit at the end of the closed cycle.
    function write_checks(label, port, k, row, word,    j, name) {
        for (j = 0; j < 8; j++) {
            name = sprintf("xcell_r%d_c%d.q", row, 8 * j + column)
            meas(sprintf("%s_b%d_q%d find v(%s) at=%.6e", label, j, bitof(word, j), name, (k + 2) * period))
            save(name)
        }
        save("w_en0"); save("wl_0_" row); save("wl_1_" row)
    }

    /^#/ { next }
    { line[++n] = $0; split($0, field, " "); if (field[3] != "park") later[field[1]] = field[2] }
    END {
        # Both ports start deselected, port 0 set to read a clear word, and
        # the addresses at those of the first accesses.
        change("csb0", 0, vsupply); change("csb1", 0, vsupply); change("web0", 0, vsupply)
        for (i = 0; i < 8; i++) change("din0_" i, 0, 0)
        for (i = 1; i <= n; i++) {
            split(line[i], field, " ")
            port = field[1]; k = field[2]; access = field[3]
            pulse(port, k)
            if (access == "park") continue
            pins(port, k, 8 * field[4] + column, hex(field[5]), access == "write")
            last = k
        }

        for (port = 0; port < 2; port++)
            printf "vclk%d clk%d 0 pwl(0 0%s)\n", port, port, clock[port] > stimulus
        for (signal in points)
            printf "v%s %s 0 pwl(%s)\n", signal, signal, points[signal] > stimulus
        printf "vmask0 wmask0 0 %g\n", vsupply > stimulus
        for (i = 0; i < 8; i++) if (!(("din0_" i) in points)) printf "vdin0_%d din0_%d 0 0\n", i, i > stimulus
        printf "vcore core_clk 0 pulse(0 %g %.6e %.6e %.6e %.6e %.6e)\n", vsupply, \
            period - ramp / 2, ramp, ramp, period / 2 - ramp, period > stimulus
        printf ".param tstop = %.6e\n", (last + 2) * period + 0.2e-9 > stimulus

        print "* measurements of the port clock deck\n.control\nload sram_port_clock.raw" > measures
        save("core_clk"); save("clk0"); save("clk1"); save("csb0"); save("csb1")
        for (i = 1; i <= n; i++) {
            split(line[i], field, " ")
            if (field[6] == "-" || field[6] == "") continue
            if (field[3] == "read") read_checks(field[6], field[1], field[2], field[4], hex(field[5]))
            else write_checks(field[6], field[1], field[2], field[4], hex(field[5]))
        }
        print ".endc\n.end" > measures
    }'
}

# ------------------------------------------------------------------------------
# One corner
# ------------------------------------------------------------------------------
supply_of() {
    case $1 in
        ss*) echo 1.60 ;;
        ff*) echo 1.95 ;;
        *)   echo 1.80 ;;
    esac
}

run_corner() {
    local corner=$1
    local process=${corner%%_*} vsupply temperature=25
    vsupply=$(supply_of "$corner")
    case $process in
        ss) temperature=100 ;;
        ff) temperature=-40 ;;
    esac
    local folder=$build/$corner
    rm -rf "$folder"
    mkdir -p "$folder"

    local netlist=".include $macro"
    [[ $corner == *_extracted ]] && netlist="* the macro is in array.spice"
    cat > "$folder/corner.spice" <<END
.lib $models $process
$netlist
.temp $temperature
.param vsupply = $vsupply
END
    # The extracted corners simulate the macro's reduced flat extraction in
    # place of the kit's netlist, with the same cells and words.
    if [[ $corner == *_extracted ]]; then
        python3 "$here/reduce_extracted.py" "$build/extract_macro/macro_flat.spice" "$folder" \
            "$vsupply" 42,85,21,106 90,165,90,165 90 173 341 > "$folder/reduce.log"
    else
        write_array "$vsupply" "$folder"
    fi
    if [[ $corner == *_wiring ]]; then
        write_wiring "$folder"
    elif [[ $corner == *_layout ]]; then
        cp "$build/extract_macro/wiring.spice" "$folder/wiring.spice"
    else
        : > "$folder/wiring.spice"
    fi
    if [ $deck = sram_port_clock ]; then
        write_schedule "$vsupply" "$folder"

        # The ff operating point did not converge in runs of 29 and 70
        # minutes (run sram_port_clock), so at ff the transient starts from
        # the starting values of cells.ic without one (uic): every other node
        # starts at 0 V and settles in the set-up access of cycle 0, which is
        # not reported.
        # The layout corners' operating point had not been found after 34
        # minutes at tt and ss (the layout capacitors enter its pseudo-
        # transient), and the extracted deck has no starting values for its
        # registers, so these corners start without one too.
        if [ "$process" = ff ] || [[ $corner == *_extracted || $corner == *_layout ]]; then
            echo ".tran 10p {tstop} 0 50p uic" > "$folder/tran.spice"
        else
            echo ".tran 10p {tstop} 0 50p" > "$folder/tran.spice"
        fi
    fi

    # The ngbehavior and nomodcheck settings replace the kit's spinit, and one
    # thread is used because the corners run side by side. Batch mode makes no
    # measurement when it writes a raw file, so the port clock deck is
    # measured afterwards on its waveforms.
    local begin=$SECONDS
    if [ $deck = sram_port_clock ]; then
        local top=$here/$deck.spice
        [[ $corner == *_extracted ]] && top=$here/sram_extracted.spice
        (cd "$folder" && OMP_NUM_THREADS=1 ngspice -b -n \
            -D ngbehavior=hsa -D ng_nomodcheck -D num_threads=1 \
            -r "$deck.raw" "$top" > simulation.log 2>&1) || true
        measure_corner "$folder"
    else
        (cd "$folder" && OMP_NUM_THREADS=1 ngspice -b -n \
            -D ngbehavior=hsa -D ng_nomodcheck -D num_threads=1 \
            "$here/$deck.spice" > ngspice.log 2>&1) || true
    fi
    echo "$((SECONDS - begin))" > "$folder/seconds"
}

measure_corner() {
    (cd "$1" && ngspice -b -n measures.cir > ngspice.log 2>&1) || true
}

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------
# --measure repeats the measurements on the waveforms of an earlier run.
if [ "${1:-}" = --measure ]; then
    shift
    for corner in "$@"; do
        write_schedule "$(supply_of "$corner")" "$build/$corner"
        measure_corner "$build/$corner"
    done
    report_only=1
fi
if [ $report_only = 0 ]; then
    corners=("$@")
    [ ${#corners[@]} -gt 0 ] || corners=("${all_corners[@]}")

    mkdir -p "$build"
    extract_cell
    case " ${corners[*]} " in
        *_layout*|*_extracted*) extract_macro ;;
    esac
    for ((i = 0; i < ${#corners[@]}; i += jobs)); do
        for corner in "${corners[@]:i:jobs}"; do
            run_corner "$corner" &
        done
        wait
    done
fi

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------
reported=()
for corner in "${all_corners[@]}"; do
    if [ -f "$build/$corner/ngspice.log" ]; then
        reported+=("$corner")
    fi
done
if [ ${#reported[@]} -eq 0 ]; then
    echo "no corner has a log in $build" >&2
    exit 1
fi

# Names are taken from the checks of the first corner that has them, or from
# the rev A deck.
if [ $deck = sram_port_clock ]; then
    names=""
    for corner in "${reported[@]}"; do
        if [ -f "$build/$corner/measures.cir" ]; then
            names=$(awk '$1 == "meas" {print $3}' "$build/$corner/measures.cir")
            break
        fi
    done
    [ -n "$names" ] || { echo "no corner has its measurements in $build" >&2; exit 1; }
else
    names=$(grep -o '^\.meas tran [a-z0-9_]*' "$here/$deck.spice" | awk '{print $3}')
fi

# A measurement without a value has failed. Wrong data is a zero bit above 10%
# of the supply, a one bit below 90% before the hold allowance ends, or a
# storage node on the wrong side of half supply after a write. A read later
# than 12.23 ns after the port clock's falling edge, or a precharge that ends
# later than 6.667 ns after its rising edge, is late. The hz rows show the
# write made while port 1 is still selected and are never judged.
value_of() {
    awk -v name="$1" '
        { sub(/^[ \t]+/, "") }
        index($0, name "=") == 1 || index($0, name " ") == 1 {
            sub(/^[^=]*=[ \t]*/, "")
            split($0, field, /[ \t]+/)
            print field[1]
            exit
        }' "$2"
}
judge() {
    local name=$1 value=$2 supply=$3
    awk -v name="$name" -v v="$value" -v s="$supply" 'BEGIN {
        if (name ~ /_peak/)           printf "%.3f V%s", v, (v > 0.1 * s) ? " high" : ""
        else if (name ~ /_low/)       printf "%.3f V%s", v, (v < 0.9 * s) ? " low" : ""
        else if (name ~ /_q[01]$/) {
            wrong = (name ~ /_q1$/) ? v < 0.5 * s : v > 0.5 * s
            printf "%.3f V%s", v, !wrong ? "" : (name ~ /^hz_/) ? " not written" : " wrong"
        }
        else if (name ~ /level/)      printf "%.3f V", v
        else if (name ~ /_read_b/)    printf "%.3f ns%s", v * 1e9, (v > 12.23e-9) ? " late" : ""
        else if (name ~ /_precharge/) printf "%.3f ns%s", v * 1e9, (v > 6.667e-9) ? " late" : ""
        else                          printf "%.3f ns", v * 1e9
    }'
}

{
    read -r -a cell < "$build/extract/cell_caps"
    printf "cell capacitance (fF): BL1 %s, BR1 %s, WL1 %s, BL0 %s, BR0 %s, WL0 %s, Q %s, Q_bar %s\n" \
        "${cell[0]}" "${cell[4]}" "${cell[1]}" "${cell[5]}" "${cell[6]}" "${cell[7]}" "${cell[2]}" "${cell[3]}"
    printf "%-28s" measure
    printf " %15s" "${reported[@]}"
    echo
    for name in $names; do
        row=$(printf "%-28s" "$name")
        for corner in "${reported[@]}"; do
            supply=$(supply_of "$corner")
            value=$(value_of "$name" "$build/$corner/ngspice.log")
            if [ -z "$value" ]; then
                value=failed
            else
                value=$(judge "$name" "$value" "$supply")
            fi
            row+=$(printf " %15s" "$value")
        done
        echo "$row"
    done
    row=$(printf "%-28s" run_time)
    for corner in "${reported[@]}"; do
        row+=$(printf " %15s" "$(cat "$build/$corner/seconds") s")
    done
    echo "$row"
} > "$build/summary.txt"
cat "$build/summary.txt"

if grep -q -e failed -e ' high' -e ' low' -e ' wrong' -e ' late' "$build/summary.txt"; then
    exit 1
fi
