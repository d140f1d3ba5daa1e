#!/usr/bin/env python3
"""Write a stricter copy of the kit's antenna deck.

The kit's deck evaluates each layer's antenna ratio on the net as joined up
to that layer, but decides whether the net is protected on the whole net, so
a gate whose driver's diffusion joins only through a higher metal passes
with the protected limit (20,000) while the lower metal is etched without
any diffusion on it. The copy written here counts a layer's area only while
no diffusion of more than 0.16 um2 is joined up to that layer, and holds
every such net to the unprotected limit. The kit's deck is read at run time
from the kit's folder and changed in three places; any other text of the
deck fails the script rather than giving a weaker check.

Usage: antenna_strict.py KIT_DECK OUT_DECK
"""
import re
import sys


def main():
    if len(sys.argv) != 3:
        print(__doc__.strip().splitlines()[-1])
        return 2
    source, target = sys.argv[1], sys.argv[2]
    deck_dir = source.rsplit("/", 1)[0]
    text = open(source).read()
    changes = [
        # the diffusion joined so far is evaluated beside each layer
        ("{ var =>", '{ "d" => diode, var =>'),
        # a layer counts only where no diffusion is joined yet
        ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})"),
        # the whole net's diffusion protects nothing
        ("area(d) > 0.16 ? 1 : 0", "0"),
    ]
    for old, new in changes:
        found = text.count(old)
        if found != 1:
            print(f"antenna_strict: {found} places of {old!r} in {source}, one expected")
            return 2
        text = text.replace(old, new)
    # the copy lives elsewhere: its rule values come from the kit's folder
    text, found = re.subn(r"^ *script_dir = .*$", f"  script_dir = '{deck_dir}'", text, flags=re.M)
    if found != 1:
        print(f"antenna_strict: {found} script_dir lines in {source}, one expected")
        return 2
    with open(target, "w") as out:
        out.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
