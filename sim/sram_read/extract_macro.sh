#!/usr/bin/env bash
# ==============================================================================
# extract_macro.sh    Flat extraction of the SRAM macro's layout
# ==============================================================================
# Magic flattens the kit's layout of a macro (by default
# sky130_sram_1kbyte_1rw1r_8x1024_8) and extracts it with coupling
# capacitance into FOLDER/macro_flat.spice. The extraction takes about five
# minutes on one core and is kept between runs: an existing netlist is not
# made again. Used by run.sh, whole_period.sh and gate.sh.
set -euo pipefail

folder=$1
macro=${2:-sky130_sram_1kbyte_1rw1r_8x1024_8}
if [ -s "$folder/macro_flat.spice" ]; then
    exit 0
fi
rm -rf "$folder"
mkdir -p "$folder"
printf '%s\n' \
    "addpath $PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/mag" \
    "load $macro" \
    "flatten macro_flat" \
    "load macro_flat" \
    "extract path ." \
    "extract all" \
    "ext2spice cthresh 0" \
    "ext2spice format ngspice" \
    "ext2spice -o macro_flat.spice.part" \
    "quit -noprompt" > "$folder/extract.tcl"
(cd "$folder" && magic -dnull -noconsole \
    -rcfile "$PDK_ROOT/sky130A/libs.tech/magic/sky130A.magicrc" extract.tcl \
    > magic.log 2>&1) || true
if [ ! -s "$folder/macro_flat.spice.part" ]; then
    echo "macro extraction failed: $folder/magic.log" >&2
    exit 1
fi
mv "$folder/macro_flat.spice.part" "$folder/macro_flat.spice"
