#!/usr/bin/env python3
import argparse
import hashlib
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("key", type=pathlib.Path)
    parser.add_argument("--set", action="append", default=[], metavar="NAME=VALUE")
    parser.add_argument("inputs", nargs="*", type=pathlib.Path)
    args = parser.parse_intermixed_args()

    lines = [f"set {item}" for item in args.set]
    for path in sorted(set(args.inputs)):
        if not path.is_file():
            sys.exit(f"stamp: input {path} is missing")
        digest = hashlib.sha256(path.read_bytes()).hexdigest()
        lines.append(f"file {path} {digest}")
    text = "\n".join(lines) + "\n"

    # Leave the key untouched when nothing changed, so that make, which compares
    # dates, reruns a stage only when a setting or the bytes of an input differ.
    if args.key.is_file() and args.key.read_text() == text:
        return
    args.key.parent.mkdir(parents=True, exist_ok=True)
    args.key.write_text(text)
    print(f"stamp: {args.key} changed")


if __name__ == "__main__":
    main()
