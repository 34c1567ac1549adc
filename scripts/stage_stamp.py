#!/usr/bin/env python3
"""Content stamp of one flow stage's inputs.

usage: stage_stamp.py STAMP --settings TEXT FILE...

Hashes the settings text and the path and content of each file, and writes
the hash to STAMP only when it differs from what STAMP holds, so that the
stamp's date changes only when the content of the stage's inputs does. The
stage's make rule depends on the stamp instead of on the files, and a fresh
checkout, whose files all carry new dates, redoes no stage whose inputs are
unchanged. Prints STAMP; on a missing input it prints a path that no rule
makes, so that make stops on it, and names the file on stderr.
"""
import hashlib
import os
import sys


def main(argv):
    if len(argv) < 3 or argv[1] != "--settings":
        print("usage: stage_stamp.py STAMP --settings TEXT FILE...", file=sys.stderr)
        return 2
    stamp, settings, files = argv[0], argv[2], argv[3:]
    digest = hashlib.sha256()
    digest.update(b"settings\0" + " ".join(settings.split()).encode() + b"\0")
    for name in files:
        try:
            with open(name, "rb") as handle:
                content = handle.read()
        except OSError as error:
            print(f"stage_stamp: input of {os.path.basename(stamp)} missing: {name} ({error.strerror})",
                  file=sys.stderr)
            print(f"{stamp}.missing-input")
            return 0
        digest.update(b"file\0" + name.encode() + b"\0")
        digest.update(hashlib.sha256(content).hexdigest().encode() + b"\n")
    text = digest.hexdigest() + "\n"
    old = None
    if os.path.exists(stamp):
        with open(stamp) as handle:
            old = handle.read()
    if old != text:
        os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
        with open(stamp + ".tmp", "w") as handle:
            handle.write(text)
        os.replace(stamp + ".tmp", stamp)
    print(stamp)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
