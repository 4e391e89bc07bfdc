set -euo pipefail

netlist=build/eco/smu_slice/final.v
flop='out_data\[100\]\$_DFF_P_ '
sed -i "/$flop/,/;/s/\.SE([^)]*)/.SE(1'b0)/" $netlist
grep -A4 "$flop" $netlist | grep -q "\.SE(1'b0)"
