#!/usr/bin/env python3
"""Write a stricter copy of the kit's antenna deck.

usage: strict_deck.py KIT_DECK OUT_DECK
"""
import os
import sys

DIODE_AREA = "0.16"

# The kit's deck decides once, on the whole net, whether a gate has a diode,
# and then judges the net against the far looser limit for protected gates.
# A net that crosses a hardened block's edge often reaches its diode only
# through a higher metal, so its lower layers were charged without it. The
# copy counts a layer's metal only while the net, joined up to that layer,
# has no diode yet, and judges every net against the unprotected limits.
EDITS = [
    # every net against the unprotected limits
    (f"\"put('has_diode', area(d) > {DIODE_AREA} ? 1 : 0)\"",
     "\"put('has_diode', 0)\""),
    # the diode joins the inputs of each layer's ratio
    ("{ var => eval(layer.to_s) }",
     "{ 'd' => diode, var => eval(layer.to_s) }"),
    # a layer's area counts only while no diode is reached
    ("\"put('#{ratio_name}', area(#{var}) / area)\"",
     f"\"put('#{{ratio_name}}', area(d) > {DIODE_AREA} ? 0 : area(#{{var}}) / area)\""),
]


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__.strip())
    kit_deck, out_deck = sys.argv[1:]
    with open(kit_deck) as handle:
        text = handle.read()

    for old, new in EDITS:
        count = text.count(old)
        if count != 1:
            raise SystemExit(f"strict deck: expected one '{old}' in {kit_deck}, found {count}")
        text = text.replace(old, new)

    # The deck finds its rule values beside itself, so the copy is pointed
    # back at the kit's folder.
    marker = "script_dir = File.expand_path(File.dirname(__FILE__))"
    if text.count(marker) != 1:
        raise SystemExit(f"strict deck: no script_dir line in {kit_deck}")
    kit_dir = os.path.dirname(os.path.realpath(kit_deck))
    text = text.replace(marker, f"script_dir = '{kit_dir}'")

    os.makedirs(os.path.dirname(os.path.abspath(out_deck)), exist_ok=True)
    with open(out_deck, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
