# deliberate test bug: in the slice's functional constraints for integration,
# the budgets count from a spare flop of the package's spare map, the first
# whose clock pin is not on its group's tie cell
import re
from pathlib import Path

package = Path("build/metal/handoff")
rows = [line.split("\t") for line in (package / "smu_slice/smu_slice_spares.tsv").read_text().splitlines()
        if line and not line.startswith("#")]
header, rows = rows[0], rows[1:]
column = {name: index for index, name in enumerate(header)}
flops = [row[column["instance"]] for row in rows
         if row[column["cell"]].startswith("DFF") and "CLK" not in row[column["tied_pins"]].split(",")]
if not flops:
    raise SystemExit("the slice's spare map lists no clocked spare flop")

path = package / "constraints/smu_slice_func.sdc"
text = path.read_text()
pattern = r"(set outside \[list -clock clk -reference_pin \[get_pins )(\{[^}]+\}|\S+)(\]\])"
found = re.findall(pattern, text)
if len(found) != 1:
    raise SystemExit(f"{path}: the clock's reference register is not found")
if found[0][1].strip("{}").startswith("spare_"):
    raise SystemExit(f"{path}: the budgets already count from a spare cell, {found[0][1]}")
text = re.sub(pattern, lambda match: f"{match[1]}{flops[0]}/CLK{match[3]}", text)
path.write_text(text)
