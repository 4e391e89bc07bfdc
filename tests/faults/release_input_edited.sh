# deliberate test bug: a comment line added to release 1.2.1's top
# functional constraints, as a grade setting put in the wrong file would be
set -euo pipefail

echo "# speed grade setting" >> constraints/erodium_smu_func.sdc
