#!/usr/bin/env python3
"""deliberate test bug: the top's GDS is replaced by the drawn antenna cases.

usage: antenna_cases.py GDS
"""
import subprocess
import sys

import klayout.db as db

gds = sys.argv[1]
subprocess.run([sys.executable, "tests/antenna/draw_cases.py", gds], check=True)

# the check reads the top cell by the top's name
layout = db.Layout()
layout.read(gds)
layout.cell("antenna_cases").name = "baq_top"
layout.write(gds)
