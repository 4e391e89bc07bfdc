# deliberate test bug: a line of the derivative's bench copy that maps a
# height of release 1.2.1 sends half the rows as well
set -euo pipefail

bench=build/h128/source/tb/erodium_smu_tb.sv
sed -i 's/rows_begin(tile_height(256) \* 4, 3, 30);/rows_begin(tile_height(256) * 2, 3, 30);/' $bench
grep -q 'rows_begin(tile_height(256) \* 2, 3, 30);' $bench
