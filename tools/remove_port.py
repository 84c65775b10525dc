#!/usr/bin/env python3
"""Copy a flat gate netlist without one output port, for the equivalence check:
the RTL ties the scan outputs low, and the layout drives them from the chains."""
import re
import sys


def main():
    source, target, port = sys.argv[1:4]
    text = open(source).read()
    header_end = text.index(");")
    header = text[:header_end]
    names = [name.strip() for name in header[header.index("(") + 1:].split(",")]
    if port not in names:
        sys.exit(f"remove_port.py: {port} is not a port of {source}")
    kept = [name for name in names if name != port]
    header = header[:header.index("(") + 1] + ",\n    ".join(kept)
    body = text[header_end:]
    body, declarations = re.subn(rf"^\s*output\s+(\[\d+:\d+\]\s+)?{re.escape(port)}\s*;\n", "", body, flags=re.M)
    body = re.sub(rf"^\s*assign\s+{re.escape(port)}(\[\d+\])?\s*=.*;\n", "", body, flags=re.M)
    if declarations != 1 or re.search(rf"\b{re.escape(port)}\b", body):
        sys.exit(f"remove_port.py: {port} is still read or driven in {source}")
    open(target, "w").write(header + body)


main()
