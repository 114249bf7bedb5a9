"""Print a flat netlist with the named input ports turned into wires held at 0."""

import re
import sys


def main():
    path, names = sys.argv[1], set(sys.argv[2:])
    text = open(path).read()
    header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
    ports = [port.strip() for port in header.group(1).split(",")]
    kept = ", ".join(port for port in ports if port not in names)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    for name in names:
        declaration = re.compile(r"^(\s*)input\s+" + re.escape(name) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire " + name + " = 1'b0;", text, count=1)
        if count != 1:
            sys.exit(f"tie_inputs: no one-bit input {name} in {path}")
    sys.stdout.write(text)


main()
