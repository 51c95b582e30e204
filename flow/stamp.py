#!/usr/bin/env python3
"""Stage stamp: the hash of its inputs, rewritten only when it changes."""
import hashlib
import pathlib
import sys


def main():
    stamp = pathlib.Path(sys.argv[1])
    digest = hashlib.sha256()
    for name in sys.argv[2:]:
        path = pathlib.Path(name)
        if not path.is_file():
            sys.exit(f"stamp: input {name} is missing")
        digest.update(name.encode() + b"\0")
        digest.update(path.read_bytes())
        digest.update(b"\0")
    text = digest.hexdigest() + "\n"
    if stamp.is_file() and stamp.read_text() == text:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)


if __name__ == "__main__":
    main()
