#!/usr/bin/env python3
import argparse
import re
import sys


def drop(text, name):
    header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit("drop_outputs: no module header")
    ports = [port.strip() for port in header.group(1).split(",")]
    if name not in ports:
        sys.exit(f"drop_outputs: no port {name}")
    ports.remove(name)
    text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]

    # the output becomes a wire, so that its drivers stay in place
    declaration = re.compile(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?){re.escape(name)}\s*;", re.M)
    text, count = declaration.subn(rf"\1wire\2{name};", text, count=1)
    if count != 1:
        sys.exit(f"drop_outputs: no output declaration of {name}")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()
    with open(args.netlist) as handle:
        text = handle.read()
    for name in args.port:
        text = drop(text, name)
    with open(args.out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
