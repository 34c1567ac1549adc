"""Moves one pin of a LEF to another layer, for the hand-off check's test."""
import sys

path, pin, layer = sys.argv[1:4]
lines = open(path).read().split("\n")
inside = False
moved = False
for index, line in enumerate(lines):
    words = line.split()
    if words[:2] == ["PIN", pin]:
        inside = True
    elif inside and words[:1] == ["LAYER"]:
        lines[index] = line.replace(words[1], layer)
        moved = True
    elif inside and words[:2] == ["END", pin]:
        break
if not moved:
    sys.exit(f"pin {pin} not found in {path}")
open(path, "w").write("\n".join(lines))
