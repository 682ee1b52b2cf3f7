"""Two LEF abstracts of the block compared pin by pin: the macro's size and each PIN section (direction, use and
every port shape) must be equal; obstructions may differ. Exits 1 on any difference or on a file without pins.

    python3 scripts/lef_pins.py REFERENCE.lef OTHER.lef
"""

import re
import sys


def pins(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+(.*?)\s*;", text, re.M)
    found = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        body = [" ".join(line.split()) for line in match.group(2).strip().split("\n") if line.strip()]
        found[match.group(1)] = body
    if not found:
        sys.exit("FAIL lef pins: %s has no PIN section" % path)
    return (size.group(1) if size else None), found


def main():
    reference_path, other_path = sys.argv[1:3]
    reference_size, reference = pins(reference_path)
    other_size, other = pins(other_path)
    problems = []
    if reference_size != other_size:
        problems.append("size %s against %s" % (other_size, reference_size))
    for name in sorted(set(reference) | set(other)):
        if name not in other:
            problems.append("pin %s missing" % name)
        elif name not in reference:
            problems.append("pin %s added" % name)
        elif reference[name] != other[name]:
            problems.append("pin %s differs" % name)
    if problems:
        for problem in problems[:20]:
            print("  " + problem)
        print("FAIL lef pins: %s differs from %s in %d places" % (other_path, reference_path, len(problems)))
        sys.exit(1)
    print("PASS lef pins: %s has the size and the %d pins of %s" % (other_path, len(reference), reference_path))


if __name__ == "__main__":
    main()
