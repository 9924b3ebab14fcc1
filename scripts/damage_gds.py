#!/usr/bin/env python3
"""Copy a GDS with one more box in its top cell, as a bad input for the GDS check."""
import argparse

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--layer", required=True, help="layer/datatype")
    parser.add_argument("--box", nargs=4, type=float, required=True, metavar=("LEFT", "BOTTOM", "RIGHT", "TOP"))
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.input)
    number, datatype = (int(value) for value in args.layer.split("/"))
    layer = layout.layer(number, datatype)
    layout.top_cell().shapes(layer).insert(db.DBox(*args.box))
    layout.write(args.output)


if __name__ == "__main__":
    main()
