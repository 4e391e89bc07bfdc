# deliberate test bug: the first VDD feed point of the top's grid moved 3 um
# along x in the list that the grid stage wrote
from pathlib import Path

path = Path("build/metal/erodium_smu/power_sources.toml")
text = path.read_text()
start = text.index('["M9", ', text.index("VDD"))
end = text.index("]", start) + 1
layer, x, y = text[start + 1:end - 1].split(", ")
text = text[:start] + f"[{layer}, {float(x) + 3.0:.3f}, {y}]" + text[end:]
path.write_text(text)
