#!/usr/bin/env python3
# =============================================================================
# stage_hash.py : content stamp of a stage's inputs
# =============================================================================
"""Usage: stage_hash.py STAMP FILE...

STAMP is left untouched when the digest is the one it holds, so that make
redoes a stage only when the content of its inputs changes.
"""

import hashlib
import sys
from pathlib import Path


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: stage_hash.py STAMP FILE...")
    stamp = Path(sys.argv[1])
    digest = hashlib.sha256()
    lines = []
    for name in sorted(set(sys.argv[2:])):
        path = Path(name)
        if not path.is_file():
            sys.exit(f"stage_hash: missing input {name}")
        file_digest = hashlib.sha256(path.read_bytes()).hexdigest()
        digest.update(f"{name}\0{file_digest}\n".encode())
        lines.append(f"{file_digest}  {name}")
    text = digest.hexdigest() + "\n" + "\n".join(lines) + "\n"
    if stamp.is_file() and stamp.read_text() == text:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)


if __name__ == "__main__":
    main()
