#!/usr/bin/env python3
"""Write a chip-level wrapper around the mpu block, ports straight through."""
import argparse
import re
import sys
from pathlib import Path


def block_ports(netlist, module):
    # The port declarations come before the first wire of the module
    ports = []
    inside = False
    with open(netlist) as stream:
        for line in stream:
            if not inside:
                inside = re.match(rf"\s*module\s+{re.escape(module)}\b", line) is not None
                continue
            text = line.strip()
            if text.startswith(("wire", "assign")) or re.match(r"\S+\s+\\?\S+\s*\(", text):
                break
            match = re.fullmatch(r"(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", text)
            if match:
                ports.append((match[1], match[2] or "", match[3]))
            elif text and not text.endswith((",", ");")) and not text.startswith("module"):
                raise ValueError(f"unexpected line in the port list of {module}: {text}")
    if not ports:
        raise ValueError(f"no ports of module {module} in {netlist}")
    return ports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--block", default="mpu")
    parser.add_argument("--top", default="mpu_chip")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    try:
        ports = block_ports(arguments.netlist, arguments.block)
    except (OSError, ValueError) as error:
        print(f"FAIL chip wrapper: {error}")
        return 1

    names = [name for _, _, name in ports]
    lines = [f"// Written by checks/chip_wrapper.py from {arguments.netlist}"]
    lines.append(f"module {arguments.top} ({', '.join(names)});")
    for direction, width, name in ports:
        lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    lines.append(f"  {arguments.block} block (\n    {connections});")
    lines.append("endmodule")
    Path(arguments.output).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.output).write_text("\n".join(lines) + "\n")
    print(f"chip wrapper: {len(ports)} ports of {arguments.block} in {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
