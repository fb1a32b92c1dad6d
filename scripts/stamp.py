#!/usr/bin/env python3
"""Write a digest of the named files to STAMP, touching it only when the content changed."""
import hashlib
import sys
from pathlib import Path


def main() -> int:
    if len(sys.argv) < 3:
        print("usage: stamp.py STAMP FILE...", file=sys.stderr)
        return 2
    stamp = Path(sys.argv[1])
    digest = hashlib.sha256()
    for name in sorted(set(sys.argv[2:])):
        path = Path(name)
        if not path.is_file():
            print(f"stamp.py: missing input {name}", file=sys.stderr)
            return 1
        digest.update(name.encode() + b"\0" + path.read_bytes() + b"\0")
    text = digest.hexdigest() + "\n"
    if stamp.is_file() and stamp.read_text() == text:
        return 0
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
