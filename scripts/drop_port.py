#!/usr/bin/env python3
import re
import sys
from pathlib import Path


def drop_port(text, port):
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if not header or not re.search(rf"\b{port}\b", header.group(1)):
        sys.exit(f"drop_port.py: the top module has no port {port}")
    names = [name.strip() for name in header.group(1).split(",")]
    ports = ",\n    ".join(name for name in names if name != port)
    text = text[:header.start(1)] + ports + text[header.end(1):]
    # the port's wires stay, as plain wires that nothing reads
    return re.sub(rf"^(\s*)output(\s+\[[^\]]*\])?\s+{port}\s*;", rf"\1wire\2 {port};", text, count=1, flags=re.M)


def main():
    port, source, target = sys.argv[1:4]
    Path(target).write_text(drop_port(Path(source).read_text(), port))


if __name__ == "__main__":
    main()
