#!/usr/bin/env python3
"""Write a Liberty file in a canonical form: every group's subgroups sorted by their text.

The timing model writer puts a pin's arcs in no fixed order, so two views of one database can
differ in their bytes alone. A stage key hashes this form instead, so that a view written again
reruns nothing unless its content changed.

usage: liberty_canon.py IN.lib OUT
"""
import re
import sys

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|\\\n|[{};]|[^\s{};"]+(?:[ \t]*\([^)]*\))?|\s+', re.S)


def tokens(text):
    pos = 0
    for match in TOKEN.finditer(text):
        if match.start() != pos:
            raise ValueError(f"unparsed Liberty text at offset {pos}")
        pos = match.end()
        token = match.group(0)
        if token.isspace() or token.startswith('/*') or token == '\\\n':
            continue
        yield token
    if pos != len(text):
        raise ValueError(f"unparsed Liberty text at offset {pos}")


def parse(stream):
    """A group body: a list of statements and (header, body) subgroups, up to its closing brace."""
    items = []
    words = []
    for token in stream:
        if token == '{':
            items.append((' '.join(words), parse(stream)))
            words = []
        elif token == '}':
            if words:
                items.append(' '.join(words))
            return items
        elif token == ';':
            items.append(' '.join(words))
            words = []
        else:
            words.append(token)
    if words:
        items.append(' '.join(words))
    return items


def canon(items):
    statements = [item for item in items if isinstance(item, str) and item]
    groups = sorted(f"{header} {{{canon(body)}}}" for header, body in
                    (item for item in items if not isinstance(item, str)))
    return ';'.join(statements + groups)


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    with open(sys.argv[1]) as handle:
        text = handle.read()
    stream = tokens(text)
    items = parse(stream)
    if not items:
        sys.exit(f"liberty_canon: no group in {sys.argv[1]}")
    with open(sys.argv[2], 'w') as handle:
        handle.write(canon(items) + '\n')


if __name__ == '__main__':
    main()
