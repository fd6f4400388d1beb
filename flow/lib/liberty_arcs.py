#!/usr/bin/env python3
"""Sort each pin's timing groups of a Liberty view by their text, in place.

The timing model writer puts a pin's arcs (scan_en against clk and ring_clk, for instance) in an
order that changes from run to run, so two views of one database would differ. Everything else
stays as written.

usage: liberty_arcs.py LIB
"""
import re
import sys

HEADER = re.compile(r"(pin|bus|timing)\s*\(([^)]*)\)\s*\{")


def close(text, start):
    """Index just past the brace that closes the group whose opening brace is at start"""
    depth = 0
    index = start
    while index < len(text):
        char = text[index]
        if char == '"':
            index = text.index('"', index + 1)
        elif text.startswith("/*", index):
            index = text.index("*/", index) + 1
        elif char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    raise ValueError(f"unclosed group at offset {start}")


def children(text, start, end):
    """(kind, begin, finish) of the groups directly inside text[start:end]"""
    found = []
    index = start
    while True:
        match = HEADER.search(text, index, end)
        if not match:
            return found
        line = text.rfind("\n", 0, match.start()) + 1
        finish = close(text, match.end() - 1)
        found.append((match.group(1), line, finish))
        index = finish


def sort_pins(text, start, end):
    pieces = []
    position = start
    for kind, begin, finish in children(text, start, end):
        if kind in ("pin", "bus"):
            body = text.index("{", begin) + 1
            pieces.append(text[position:body])
            pieces.append(sort_pins(text, body, finish - 1))
            pieces.append(text[finish - 1:finish])
            position = finish
    pieces.append(text[position:end])
    inner = "".join(pieces)
    groups = [(begin, finish) for kind, begin, finish in children(inner, 0, len(inner)) if kind == "timing"]
    if len(groups) < 2:
        return inner
    texts = sorted(inner[begin:finish] for begin, finish in groups)
    result = []
    position = 0
    for (begin, finish), replacement in zip(groups, texts):
        result.append(inner[position:begin])
        result.append(replacement)
        position = finish
    result.append(inner[position:])
    return "".join(result)


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    with open(sys.argv[1]) as handle:
        text = handle.read()
    cells = [match for match in re.finditer(r"\bcell\s*\([^)]*\)\s*\{", text)]
    if not cells:
        sys.exit(f"liberty_arcs: no cell in {sys.argv[1]}")
    pieces = []
    position = 0
    for match in cells:
        finish = close(text, match.end() - 1)
        pieces.append(text[position:match.end()])
        pieces.append(sort_pins(text, match.end(), finish - 1))
        position = finish - 1
    pieces.append(text[position:])
    result = "".join(pieces)
    if sorted(result) != sorted(text):
        sys.exit(f"liberty_arcs: sorting changed the text of {sys.argv[1]}")
    with open(sys.argv[1], "w") as handle:
        handle.write(result)


if __name__ == "__main__":
    main()
