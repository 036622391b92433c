#!/usr/bin/env python3
# Content stamp of a flow stage

import hashlib
import pathlib
import sys

USAGE = "usage: stamp.py STAMP [--text TEXT ...] FILE ..."


def stamp_lines(texts, files):
    lines = [f"text {hashlib.sha256(text.encode()).hexdigest()}" for text in texts]
    for name in files:
        path = pathlib.Path(name)
        if not path.is_file():
            sys.exit(f"stamp: missing input {name}")
        lines.append(f"{hashlib.sha256(path.read_bytes()).hexdigest()}  {name}")
    return "\n".join(lines) + "\n"


def main(arguments):
    if not arguments:
        sys.exit(USAGE)
    stamp = pathlib.Path(arguments[0])
    texts = []
    files = []
    words = iter(arguments[1:])
    for word in words:
        if word == "--text":
            texts.append(next(words, ""))
        else:
            files.append(word)

    # Rewrite the stamp only when a sum changed, so that make sees the
    # content of the inputs and not their dates
    content = stamp_lines(texts, files)
    if stamp.is_file() and stamp.read_text() == content:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(content)
    print(f"stamp: {stamp} changed")


if __name__ == "__main__":
    main(sys.argv[1:])
