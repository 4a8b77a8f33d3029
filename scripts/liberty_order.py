#!/usr/bin/env python3
"""Liberty timing groups in a fixed order"""

import argparse
import re
import sys


def block_end(lines, start):
    # Find the line that closes the group opened on lines[start]
    depth = 0
    for index in range(start, len(lines)):
        depth += lines[index].count("{") - lines[index].count("}")
        if depth == 0:
            return index
    raise ValueError(f"group opened on line {start + 1} is never closed")


def attribute(group, name):
    for line in group:
        match = re.match(rf"\s*{name}\s*:\s*(.*?)\s*;", line)
        if match:
            return match.group(1).strip('"')
    return ""


def timing_key(group):
    return (attribute(group, "related_pin"), attribute(group, "timing_type"), attribute(group, "timing_sense"))


def order_pin(lines):
    # Sort each run of timing groups in one pin group, keeping the other lines in place
    result = []
    groups = []
    index = 0
    while index < len(lines):
        if re.match(r"\s*timing\s*\(\s*\)\s*\{", lines[index]):
            end = block_end(lines, index)
            groups.append(lines[index:end + 1])
            index = end + 1
            continue
        for group in sorted(groups, key=timing_key):
            result.extend(group)
        groups = []
        result.append(lines[index])
        index += 1
    for group in sorted(groups, key=timing_key):
        result.extend(group)
    return result


def order(lines):
    result = []
    index = 0
    while index < len(lines):
        if re.match(r"\s*(pin|bus)\s*\(", lines[index]) and "{" in lines[index]:
            end = block_end(lines, index)
            body = lines[index + 1:end]
            result.append(lines[index])
            result.extend(order(body) if re.match(r"\s*bus\s*\(", lines[index]) else order_pin(body))
            result.append(lines[end])
            index = end + 1
            continue
        result.append(lines[index])
        index += 1
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    with open(args.source) as file:
        lines = file.read().splitlines(keepends=True)
    try:
        ordered = order(lines)
    except ValueError as error:
        sys.exit(f"liberty_order: {args.source}: {error}")
    if sorted(ordered) != sorted(lines):
        sys.exit(f"liberty_order: {args.source}: reordering changed the lines")
    timing = sum(1 for line in lines if re.match(r"\s*timing\s*\(", line))
    with open(args.target, "w") as file:
        file.writelines(ordered)
    print(f"liberty_order: {args.source} -> {args.target}, {timing} timing groups in order")


if __name__ == "__main__":
    main()
