#!/usr/bin/env python3
"""Content stamp for make: rewrite STAMP only when the digest of a command line and its input files changes.

Usage: stamp.py STAMP "COMMAND LINE" FILE... (an argument @LIST adds every file named in LIST)
"""

import hashlib
import os
import sys


def expand(arguments):
    files = []
    for argument in arguments:
        if argument.startswith("@"):
            with open(argument[1:]) as handle:
                for line in handle:
                    line = line.split("//")[0].strip()
                    if line and not line.startswith("-"):
                        files.append(line)
            files.append(argument[1:])
        else:
            files.append(argument)
    return files


def main():
    if len(sys.argv) < 3:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    stamp, command = sys.argv[1], sys.argv[2]
    digest = hashlib.sha256()
    digest.update(command.encode())
    lines = ["command " + hashlib.sha256(command.encode()).hexdigest()]
    for path in expand(sys.argv[3:]):
        if not os.path.isfile(path):
            print("stamp: missing input %s" % path, file=sys.stderr)
            return 1
        with open(path, "rb") as handle:
            content = hashlib.sha256(handle.read()).hexdigest()
        digest.update(path.encode() + b"\0" + content.encode())
        lines.append("%s %s" % (content, path))
    text = "\n".join(["digest " + digest.hexdigest()] + lines) + "\n"

    if os.path.exists(stamp):
        with open(stamp) as handle:
            if handle.read() == text:
                return 0
    os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
    with open(stamp + ".tmp", "w") as handle:
        handle.write(text)
    os.replace(stamp + ".tmp", stamp)
    return 0


if __name__ == "__main__":
    sys.exit(main())
