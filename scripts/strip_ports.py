#!/usr/bin/env python3
# ============================================================================
# strip_ports.py : netlist copy with some output ports made internal
# ============================================================================
import re
import sys
from pathlib import Path

source, target, *ports = sys.argv[1:]
text = Path(source).read_text()
header_end = text.index(");")
header = text[:header_end]
for port in ports:
    header = re.sub(rf"\s*\b{re.escape(port)}\b\s*,", "", header)
    header = re.sub(rf",\s*\b{re.escape(port)}\b(?=\s*$)", "", header)
body = text[header_end:]
for port in ports:
    body = re.sub(rf"^(\s*)output(\s+\[[^\]]*\])?\s+{re.escape(port)}\s*;", rf"\1wire\2 {port};", body, count=1, flags=re.M)
Path(target).write_text(header + body)
