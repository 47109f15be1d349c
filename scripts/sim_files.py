#!/usr/bin/env python3
"""Writes the file list of a testbench simulation: kit models, RTL, bench."""

import json
import os
import sys

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
models = [
    "sg13g2_stdcell/verilog/sg13g2_udp.v",
    "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v",
]

with open(sys.argv[1]) as handle:
    design = json.load(handle)

print("+define+FUNCTIONAL")
for model in models:
    print(os.path.join(kit, model))
for name in design["files"] + design["bench"]["files"]:
    print(name)
