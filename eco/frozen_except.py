#!/usr/bin/env python3
"""Registers that a revision 2 patch adds, removes or renames, as sign-off's [frozen] except list.

usage: frozen_except.py CHANGES

CHANGES is the patch's change list (changes.txt of the level's ECO folder). The output is the TOML
array that signoff/NAME_eco.toml carries, with names as sign-off prints them.
"""
import re
import sys

REGISTER = re.compile(r"^(?:SDF|DFF|DHL|DLL|ICG)")


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__.strip().splitlines()[2])
    added, removed = [], []
    with open(sys.argv[1]) as changes:
        for line in changes:
            words = line.split()
            if len(words) >= 2 and words[0] == "joined":
                added.append(words[1])
            elif len(words) >= 3 and words[0] == "removed" and REGISTER.match(words[2]):
                removed.append(words[1])
            elif len(words) == 3 and words[0] == "renamed":
                # A renamed register leaves the clock tree under its old name and joins it under
                # its new one
                removed.append(words[1])
                added.append(words[2])
    if not added and not removed:
        sys.exit(f"frozen_except: no register added or removed in {sys.argv[1]}")
    names = sorted({name.replace("\\", "") for name in added + removed})
    print(f"# {len(added)} registers added and {len(removed)} removed")
    print("except = [")
    for name in names:
        print(f'  "{name}",')
    print("]")


if __name__ == "__main__":
    main()
