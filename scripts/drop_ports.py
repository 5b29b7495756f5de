#!/usr/bin/env python3
"""Take ports, pads and scan connections off a netlist"""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--port", action="append", default=[])
    parser.add_argument("--instance", action="append", default=[])
    parser.add_argument("--tie-low", action="append", default=[], help="a net whose loads are held at 0")
    parser.add_argument("--tie-low-pin", action="append", default=[], help="INSTANCE/PIN held at 0")
    args = parser.parse_args()
    text = open(args.source).read()
    for name in args.port:
        text, count = re.subn(r"\boutput\s+(\[[^\]]+\]\s*)?%s\s*;" % re.escape(name), r"wire \1%s;" % name, text)
        if not count:
            sys.exit(f"drop_ports: no output {name}")
        header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
        ports = [p.strip() for p in header.group(1).split(",") if p.strip() != name]
        text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
    for name in args.instance:
        text, count = re.subn(r"\n\s*\w+\s+\\?%s\s*\(.*?\);" % re.escape(name), "", text, flags=re.S)
        if not count:
            sys.exit(f"drop_ports: no instance {name}")
    for net in args.tie_low:
        text, count = re.subn(r"\.(?!p2c\b)(\w+)\(%s\)" % re.escape(net), r".\1(1'b0)", text)
        if not count:
            sys.exit(f"drop_ports: no load on {net}")
    for item in args.tie_low_pin:
        instance, pin = item.rsplit("/", 1)
        pattern = r"(\\?%s\s*\(.*?\.%s\()([^()]*)(\))" % (re.escape(instance), re.escape(pin))
        text, count = re.subn(pattern, r"\g<1>1'b0\3", text, count=1, flags=re.S)
        if not count:
            sys.exit(f"drop_ports: no pin {item}")
    open(args.target, "w").write(text)


if __name__ == "__main__":
    main()
