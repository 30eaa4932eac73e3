#!/usr/bin/env python3
"""A copy of a SPEF file with every capacitance scaled by one factor."""
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: spef_scale.py IN.spef FACTOR OUT.spef")
    source, factor, target = sys.argv[1], float(sys.argv[2]), sys.argv[3]
    nets = 0
    in_caps = False
    with open(source) as spef, open(target, "w") as out:
        for line in spef:
            if line.startswith("*D_NET"):
                name, total = line.rsplit(None, 1)
                line = f"{name} {float(total) * factor:.6g}\n"
                nets += 1
                in_caps = False
            elif line.startswith("*CAP"):
                in_caps = True
            elif line.startswith("*"):
                in_caps = False
            elif in_caps and line.strip():
                head, value = line.rsplit(None, 1)
                line = f"{head} {float(value) * factor:.6g}\n"
            out.write(line)
    if not nets:
        sys.exit(f"spef_scale: no *D_NET in {source}")


if __name__ == "__main__":
    main()
