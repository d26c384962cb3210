#!/usr/bin/env python3
# ============================================================================
# stamp.py : content hash of a stage's inputs
# ============================================================================
import hashlib
import sys
from pathlib import Path

# The stamp is rewritten only when the hash changes, so make reruns a stage
# on a change of content and never on a date alone.
stamp = Path(sys.argv[1])
words = sys.argv[2:]
digest = hashlib.sha256()
for word in words:
    path = Path(word)
    digest.update(word.encode())
    if path.is_file():
        digest.update(path.read_bytes())
text = digest.hexdigest() + "\n"
if not stamp.exists() or stamp.read_text() != text:
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)
