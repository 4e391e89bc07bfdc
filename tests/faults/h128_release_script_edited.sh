# deliberate test bug: a comment line added to release 1.2.1's IR-drop
# script, as a derivative setting put in the wrong file would be
set -euo pipefail

echo "# derivative setting" >> scripts/ir_drop.tcl
