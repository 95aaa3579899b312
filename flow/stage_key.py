#!/usr/bin/env python3
"""Prints the key of a build stage, one line per input: the SHA-256 of its
content, then its name. The Makefile keeps the key in the stage's stamp and
reruns the stage only when the key changes."""

import argparse
import hashlib
import os
import re
import sys
from fnmatch import fnmatchcase

ASSIGNMENT = re.compile(r"\s*(?:(?:export|override)\s+)*([A-Za-z_]\w*)\s*(?::::?=|[:+?!]?=)")


def digest(data):
    return hashlib.sha256(data).hexdigest()


def input_name(path):
    """Paths inside the checkout are given from its top, so that a new
    checkout elsewhere has the same keys."""
    relative = os.path.relpath(path)
    return os.path.abspath(path) if relative.startswith("..") else relative


def read(path):
    try:
        with open(path, "rb") as handle:
            return handle.read()
    except OSError as error:
        sys.exit(f"stage_key: {path}: {error.strerror}")


def settings(path, only, others):
    """Lines of a make file that set a variable named in only, or with
    others, every line that sets none of them. Comments and blank lines are
    left out, so that editing them reruns nothing."""
    text = read(path).decode().replace("\\\n", " ")
    chosen = []
    for line in text.splitlines():
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        match = ASSIGNMENT.match(line)
        named = bool(match) and any(fnmatchcase(match.group(1), pattern.replace("%", "*"))
                                    for pattern in only)
        if named != others:
            chosen.append(line.strip())
    return "\n".join(chosen).encode()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--after", metavar="STAMP", help="stamp of the stage before")
    parser.add_argument("--value", action="append", default=[], metavar="NAME=VALUE",
                        help="a setting given on the make command line")
    parser.add_argument("--settings", action="append", default=[], metavar="MAKEFILE",
                        help="make file of settings, once for each file")
    group = parser.add_mutually_exclusive_group()
    group.add_argument("--only", default="", metavar="NAMES",
                       help="take the settings of these variables (make patterns)")
    group.add_argument("--except", dest="others", metavar="NAMES",
                       help="take every setting but those of these variables")
    parser.add_argument("files", nargs="*")
    args = parser.parse_args()

    lines = []
    if args.after:
        lines.append((digest(read(args.after)), input_name(args.after)))
    for value in args.value:
        name, _, text = value.partition("=")
        lines.append((digest(text.encode()), name))
    others = args.others is not None
    names = (args.others if others else args.only).split()
    for path in args.settings:
        lines.append((digest(settings(path, names, others)), input_name(path) + " settings"))
    for path in args.files:
        lines.append((digest(read(path)), input_name(path)))

    for key, name in lines:
        print(f"{key}  {name}")


if __name__ == "__main__":
    main()
