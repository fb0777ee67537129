"""Copy the views needed by check_model.py with one setup arc removed from the TT model."""

import re
import shutil
import sys

source, target, port = sys.argv[1:4]
for name in ("ssi.lef", "ssi_pins.csv", "ssi_ss.lib", "ssi_ff.lib"):
    shutil.copy(f"{source}/{name}", f"{target}/{name}")
with open(f"{source}/ssi_tt.lib") as model:
    text = model.read()
pin = re.search(r'\n( *)pin\("' + re.escape(port) + r'"\) \{\n.*?\n\1\}\n', text, re.S)
arc = pin and re.search(r"\n( *)timing\(\) \{\n[^{}]*timing_type : setup_rising;.*?\n\1\}", pin.group(0), re.S)
if not arc:
    raise SystemExit(f"drop_arc: no setup arc of {port} in the TT model")
start = pin.start() + arc.start()
with open(f"{target}/ssi_tt.lib", "w") as model:
    model.write(text[:start] + text[start + len(arc.group(0)):])
