# ==============================================================================
# macros.py    Geometry and words of the kit's 1 KB dual-port macros
# ==============================================================================
"""Both macros hold 8,192 bit cells in 128 rows of 64 columns. Bit j of the
word at column address a lies in physical column words_per_row * j + a, and
the column address is the low part of the address. column is the column
address that the decks read and keep, and a, b the two words that the
accessed rows hold, the opposite of each other in every bit."""

MACROS = {
    "sky130_sram_1kbyte_1rw1r_8x1024_8": {
        "width": 8, "lanes": 1, "words_per_row": 8, "rows": 128,
        "address_bits": 10, "column": 5, "a": 0xa5, "b": 0x5a,
    },
    "sky130_sram_1kbyte_1rw1r_32x256_8": {
        "width": 32, "lanes": 4, "words_per_row": 2, "rows": 128,
        "address_bits": 8, "column": 1, "a": 0xa5a5a5a5, "b": 0x5a5a5a5a,
    },
}
for name, macro in MACROS.items():
    macro["name"] = name

DEFAULT = "sky130_sram_1kbyte_1rw1r_8x1024_8"
