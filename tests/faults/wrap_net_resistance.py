import re
from pathlib import Path

SCALE = 100
path = Path("build/metal/erodium_smu/final.spef")
text = path.read_text()

# the wrap from u_slice7's east_out[0] towards u_slice0's west_in[0]
index = re.search(r"^(\*\d+) east_out\\\[0\\\]$", text, re.M).group(1)
start = text.index(f"\n*D_NET {index} ")
resistors = text.index("\n*RES\n", start)
end = text.index("\n*END\n", resistors)


def scaled(match):
    return f"{match.group(1)}{float(match.group(2)) * SCALE:g}"


section = re.sub(r"^(\d+ \S+ \S+ )(\S+)", scaled, text[resistors:end], flags=re.M)
path.write_text(text[:resistors] + section + text[end:])
