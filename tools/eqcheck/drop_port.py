#!/usr/bin/env python3
"""Copy a flat netlist with one output port turned into an inner wire, for the equivalence check."""

import re
import sys

port, source, target = sys.argv[1:]
text = open(source).read()
header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
ports = [name.strip() for name in header[1].split(",") if name.strip() != port]
text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
text, count = re.subn(rf"\boutput(\s*\[[^\]]*\])?\s+{re.escape(port)}\s*;", rf"wire\1 {port};", text, count=1)
if count != 1:
    sys.exit(f"{source}: no output {port}")
open(target, "w").write(text)
