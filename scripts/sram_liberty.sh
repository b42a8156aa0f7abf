#!/bin/sh
# Copy of the SRAM's typical view without its 0.04 ns input slew limit
set -eu

source_lib=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
target_lib=$1

# The limit sits on the address and mask buses alone. The constraints set
# their own limit on those pins, and repair would otherwise stop on them.
mkdir -p "$(dirname "$target_lib")"
grep -c 'max_transition *: *0\.04 *;' "$source_lib" | grep -qx 3
sed '/max_transition *: *0\.04 *;/d' "$source_lib" > "$target_lib.tmp"
mv "$target_lib.tmp" "$target_lib"
