import os
import re
import shutil
import sys
from pathlib import Path

# usage: views_damage.py VIEWS_DIR DAMAGED_DIR

source, target = Path(sys.argv[1]), Path(sys.argv[2])
lef_name = "alnus_agg.lef"
model_name = "alnus_agg_scan_shift_SS.lib"
for name in (lef_name, model_name):
    if not (source / name).is_file():
        sys.exit(f"views damage: no {name} in {source}")
shutil.rmtree(target, ignore_errors=True)
target.mkdir(parents=True)

# every view but the LEF and one model unchanged
for path in source.iterdir():
    if path.is_file() and path.name not in (lef_name, model_name):
        os.link(path, target / path.name)

text = (source / lef_name).read_text()
height = float(re.search(r"^\s*SIZE \S+ BY (\S+) ;", text, re.M).group(1))

# one pin removed
removed = re.subn(r"  PIN msg_in_tdata\[5\]\n.*?  END msg_in_tdata\[5\]\n", "", text, flags=re.S)
text = removed[0]


# one pin moved to the north edge
def to_north(match):
    x0, _, x1, _ = (float(value) for value in match.group(2).split())
    return f"{match.group(1)}RECT {x0:.3f} {height - 0.192:.3f} {x1:.3f} {height:.3f} ;"


block = re.search(r"  PIN frag_in_tvalid\n.*?  END frag_in_tvalid\n", text, re.S)
if block is None:
    sys.exit("views damage: no pin frag_in_tvalid")
moved = re.subn(r"(\s+)RECT\s+(\S+ \S+ \S+ \S+) ;", to_north, block.group(0))
text = text.replace(block.group(0), moved[0])

# an obstruction over the first reserved M7 track
blocked = re.subn(r"(    LAYER M7 DESIGNRULEWIDTH \S+ ;\n)", rf"\g<1>      RECT 0.000 0 0.064 {height:.3f} ;\n", text)
text = blocked[0]

if (removed[1], moved[1], blocked[1]) != (1, 1, 1):
    sys.exit(f"views damage: {removed[1]} pins removed, {moved[1]} moved, {blocked[1]} obstructions added")
(target / lef_name).write_text(text)
print(f"views damage: {target / lef_name} without msg_in_tdata[5], frag_in_tvalid on the north edge, "
      "an M7 obstruction over the track at 0.016 um")

# the timing arcs of scan_in[0] taken out of the shift model at SS
model = (source / model_name).read_text()
pin = re.search(r'    pin\("scan_in\[0\]"\) \{\n.*?\n    \}\n', model, re.S)
if pin is None:
    sys.exit(f"views damage: no pin scan_in[0] in {model_name}")
arcs = re.findall(r"      timing\(\) \{\n.*?\n      \}\n", pin.group(0), re.S)
if not arcs:
    sys.exit(f"views damage: scan_in[0] has no arc in {model_name}")
stripped = pin.group(0)
for arc in arcs:
    stripped = stripped.replace(arc, "")
(target / model_name).write_text(model.replace(pin.group(0), stripped))
kinds = [re.search(r"timing_type : (\w+)", arc).group(1) for arc in arcs]
print(f"views damage: {target / model_name} without the arcs of scan_in[0] ({', '.join(kinds)})")
