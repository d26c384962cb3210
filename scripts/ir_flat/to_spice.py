#!/usr/bin/env python3
# ============================================================================
# to_spice.py : supply network of the layout tool as an ngspice deck
# ============================================================================
import sys
from raw import write_deck


def elements(source):
    # Resistances carry the prefix "R=", which ngspice does not read.
    with open(source) as handle:
        for line in handle:
            kind = line[:1]
            if kind == "R":
                name, first, second, value = line.split()
                yield [name, first, second, value[2:]]
            elif kind in "IV":
                yield line.split()


source, deck = sys.argv[1:3]
write_deck(deck, elements(source))
