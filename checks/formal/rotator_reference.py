#!/usr/bin/env python3
"""cid_rotator.sv with each Booth product instance replaced by a * b, for the block proofs."""

import re
import sys

INSTANCE = re.compile(
    r"^\s*cid_rotator_product #\(\.A_WIDTH\((\d+)\), \.B_WIDTH\((\d+)\)\) \w+ \(\n"
    r"\s*\.a\s*\((\w+)\),\n\s*\.b\s*\((\w+)\),\n\s*\.product\s*\((\w+)\)\n\s*\);\n",
    re.MULTILINE,
)
BOOTH_MODULE = re.compile(r"^// Signed product by radix-4 Booth digits.*?^endmodule\n", re.MULTILINE | re.DOTALL)


def main():
    source, destination = sys.argv[1:]
    text = open(source).read()

    # The submodule's ports would add names to the registers they read, so the products become assignments.
    text, count = INSTANCE.subn(
        lambda match: f"  assign {match[5]} = {int(match[1]) + int(match[2])}'({match[3]} * {match[4]});\n", text)
    if re.search(r"^\s*cid_rotator_product\b", text, re.MULTILINE):
        sys.exit(f"FAIL: a cid_rotator_product instance in {source} is not in the expected form")
    text, modules = BOOTH_MODULE.subn("", text)
    if count and modules != 1:
        sys.exit(f"FAIL: {source} has {count} product instances but {modules} Booth modules to remove")
    open(destination, "w").write(text)


if __name__ == "__main__":
    main()
