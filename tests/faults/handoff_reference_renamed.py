# deliberate test bug: in the top's functional constraints for integration,
# the register that the core clock's budgets count from is renamed to one
# that the package's netlist does not hold
import re
from pathlib import Path

path = Path("build/metal/handoff/constraints/erodium_smu_func.sdc")
text = path.read_text()
pattern = r"(set core_outside \[list -clock clk -reference_pin \[get_pins \{)([^}/]+)(/CLK\}\]\])"
text, count = re.subn(pattern, r"\1\2_renamed\3", text)
if count != 1:
    raise SystemExit(f"{path}: the core clock's reference register is not found")
path.write_text(text)
