"""Copy a flat gate netlist with some output ports turned into internal wires."""

import re
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: remove_outputs.py NETLIST COPY PORT...")
    source, copy, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
    text = open(source).read()

    # port list of the module header
    header = re.search(r"\bmodule\s+[A-Za-z_][\w$]*\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit(f"{source}: no module header")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"{source}: no port {' '.join(missing)}")
    kept = ", ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    # declarations become wires
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(lambda match: match.group(1) + "wire" + match.group(2) + port + ";", text)
        if count != 1:
            sys.exit(f"{source}: {count} output declarations of {port}")

    with open(copy, "w") as stream:
        stream.write(text)


if __name__ == "__main__":
    main()
