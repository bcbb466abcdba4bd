#!/usr/bin/env python3
# ============================================================================
# liberty_arc_removed.py    Timing model with its first output arc removed
# ============================================================================
"""Usage: liberty_arc_removed.py GOOD.lib BAD.lib"""

import re
import sys

text = open(sys.argv[1]).read()
match = re.search(r'\n( *)timing\(\) \{\n\s*related_pin : "core_clk";\n\s*timing_type : rising_edge;', text)
if not match:
    sys.exit("liberty_arc_removed: no output arc found")
start = match.start()
indent = match.group(1)
end = text.index(f"\n{indent}}}", start + 1) + len(indent) + 2
open(sys.argv[2], "w").write(text[:start] + text[end:])
print(f"liberty_arc_removed: {sys.argv[2]} lost the arc at character {start}")
