# ============================================================================
# raw.py : supply network decks and ngspice raw files
# ============================================================================
import numpy as np
from pathlib import Path


def read_raw(path):
    """Names and values of a one-point binary raw file of ngspice."""
    data = Path(path).read_bytes()
    marker = data.index(b"Binary:\n")
    lines = data[:marker].decode().splitlines()
    count = int(next(line for line in lines if line.startswith("No. Variables:")).split(":")[1])
    start = lines.index("Variables:") + 1
    names = [lines[start + index].split("\t")[2] for index in range(count)]
    values = np.frombuffer(data[marker + 8: marker + 8 + 8 * count], dtype=np.float64)
    return dict(zip(names, values))


def write_deck(path, elements):
    """An operating-point deck whose raw file lies beside it, named after it."""
    path = Path(path)
    with open(path, "w") as out:
        out.write("* operating point of a supply network\n")
        for element in elements:
            out.write(" ".join(element) + "\n")
        out.write(".options klu\n.control\nset filetype=binary\nop\n"
                  f"write {path.with_suffix('.raw').name}\n.endc\n.end\n")


def raw_of(deck):
    return Path(deck).with_suffix(".raw")
