#!/usr/bin/env python3
"""Parse every reStructuredText file under the given folders; any warning or error fails."""
import sys
from pathlib import Path

import docutils.core
import docutils.utils


def problems(path):
    found = []
    settings = {"report_level": 2, "halt_level": 5, "warning_stream": False}
    document = docutils.core.publish_doctree(path.read_text(), source_path=str(path), settings_overrides=settings)
    for message in document.traverse(condition=lambda node: node.tagname == "system_message"):
        if message["level"] >= docutils.utils.Reporter.WARNING_LEVEL:
            found.append(message.astext().splitlines()[0])
    return found


def main(folders):
    files = sorted(file for folder in folders for file in (Path(folder).rglob("*.rst") if Path(folder).is_dir() else [Path(folder)]))
    if not files:
        print("no reStructuredText files found in", " ".join(folders))
        return 1
    found = [line for file in files for line in problems(file)]
    for line in found:
        print(line)
    print(f"{len(files)} files read, {len(found)} problems")
    return 1 if found else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:] or ["doc"]))
