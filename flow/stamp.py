#!/usr/bin/env python3
# ==========================================================================
# stamp.py : content stamp of a flow stage
# ==========================================================================

import hashlib
import re
import sys
from pathlib import Path


def listed_files(path):
    files = []
    for line in path.read_text().splitlines():
        line = re.sub(r"//.*|#.*", "", line).strip()
        if not line or line.startswith(("+", "-")):
            continue
        entry = Path(line)
        files.append(entry if entry.exists() else path.parent / entry)
    return files


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: stamp.py STAMP FILE...")
    stamp = Path(sys.argv[1])
    files = []
    for argument in sys.argv[2:]:
        path = Path(argument)
        files.append(path)
        if path.suffix == ".f" and path.exists():
            files.extend(listed_files(path))

    digest = hashlib.sha256()
    for path in files:
        if not path.is_file():
            sys.exit(f"stamp.py: missing input {path}")
        digest.update(str(path).encode() + b"\0")
        digest.update(hashlib.sha256(path.read_bytes()).digest())
    value = digest.hexdigest() + "\n"

    # The stamp is rewritten only on a change, so its date follows content.
    if not stamp.exists() or stamp.read_text() != value:
        stamp.parent.mkdir(parents=True, exist_ok=True)
        stamp.write_text(value)


if __name__ == "__main__":
    main()
