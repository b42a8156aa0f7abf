#!/bin/sh
# Copy of the SRAM's LEF with a gate area on every input pin
set -eu

source_lef=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
target_lef=$1

# The kit's LEF states no antenna values, so the antenna check would take the
# macro's inputs for open ends and pass any wire into them. Each input gets
# the gate area of a small cell input, which makes the repair protect them.
mkdir -p "$(dirname "$target_lef")"
! grep -q 'ANTENNA' "$source_lef"
awk '{ print } /DIRECTION INPUT ;/ { sub(/DIRECTION.*/, ""); print $0 "ANTENNAGATEAREA 0.06 ;" }' \
  "$source_lef" > "$target_lef.tmp"
test "$(grep -c 'ANTENNAGATEAREA' "$target_lef.tmp")" -eq "$(grep -c 'DIRECTION INPUT ;' "$source_lef")"
mv "$target_lef.tmp" "$target_lef"
