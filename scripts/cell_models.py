#!/usr/bin/env python3
"""Write simulation models of the ASAP7 cells at every Vt used by the layout.

The platform ships RVT models only. The LVT and SLVT copies are the same
functions under the _L and _SL names, with the shared primitives left out.
"""
import os
import re
import sys

KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
SOURCES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
           "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
           "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]

if len(sys.argv) != 2:
    sys.exit("usage: cell_models.py OUTPUT.v")

text = ""
for name in SOURCES:
    with open(os.path.join(KIT, name)) as source:
        text += source.read() + "\n"

cells = re.sub(r"\bprimitive\b.*?\bendprimitive\b", "", text, flags=re.S)
with open(sys.argv[1], "w") as output:
    output.write(text)
    for suffix in ("L", "SL"):
        output.write(re.sub(r"^(\s*module\s+\w+_ASAP7_75t_)R\b", r"\g<1>" + suffix, cells, flags=re.M))
