#!/usr/bin/env python3
"""Copy of a netlist in which one register's data input is left open."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--register", required=True, help="instance name as in the netlist, without the backslash")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    text = open(args.netlist).read()
    start = text.find("\\" + args.register + " ")
    if start < 0:
        sys.exit(f"damage: no instance {args.register} in {args.netlist}")
    end = text.find(";", start)
    instance = text[start:end]
    damaged, count = re.subn(r"\.D\([^()]*\)", ".D(reset_x_open)", instance)
    if count != 1:
        sys.exit(f"damage: {args.register} has {count} D pins, not one")

    # The open wire is declared in the module that holds the instance
    module = text.rfind("\nmodule ", 0, start)
    header_end = text.find(";", module) + 1
    text = text[:header_end] + "\n wire reset_x_open;" + text[header_end:start] + damaged + text[end:]
    open(args.output, "w").write(text)
    print(f"damage: {args.output} has the D pin of {args.register} open")


if __name__ == "__main__":
    main()
