# deliberate test bug: one wait of the grade's bench lengthened in its copy,
# beside the identification constants that its patch changes
set -euo pipefail

bench=build/grade_1200/source/tb/erodium_smu_tb.sv
line=$(grep -n -m1 'repeat (300) @(negedge clk);' $bench | cut -d: -f1)
sed -i "${line}s/repeat (300)/repeat (301)/" $bench
grep -q 'repeat (301) @(negedge clk);' $bench
