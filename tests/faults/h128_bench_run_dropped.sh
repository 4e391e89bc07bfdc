# deliberate test bug: a run of release 1.2.1's bench left out of the
# derivative's list at the top
set -euo pipefail

design=designs/erodium_smu_h128.json
sed -i '/"+test=tall +seed=2",/d' $design
! grep -q '+test=tall' $design
python3 -c 'import json, sys; json.load(open(sys.argv[1]))' $design
