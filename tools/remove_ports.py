#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    header_end = text.index(");", text.index("module"))
    header, body = text[:header_end], text[header_end:]
    for port in args.port:
        header, count = re.subn(r",\s*\b%s\b(?=\s*(,|$))|\b%s\b\s*,\s*" % (port, port), "", header)
        if count != 1:
            sys.exit(f"remove_ports: port {port} not found in the module header")
        body, count = re.subn(r"^(\s*)output(\s+(\[[^]]*\]\s*)?)\b%s\b\s*;" % port, r"\1wire\2%s;" % port, body, flags=re.M)
        if count != 1:
            sys.exit(f"remove_ports: no output declaration of {port}")
    open(args.output, "w").write(header + body)


if __name__ == "__main__":
    main()
