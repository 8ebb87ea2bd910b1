#!/usr/bin/env python3
# =============================================================================
# plant_topmetal2.py
# Small TopMetal2 layouts for the self-test of the TM2.bR deck
# =============================================================================
# close holds two layouts that break TM2.bR, each 3 um apart over 60 um:
#   two 10 um lines
#   a 10 um line and a 4 um line
# clear holds four that do not:
#   two 10 um lines 5 um apart over 60 um
#   a 10 um line and a 4 um line 3 um apart over 45 um
#   two 4 um lines 3 um apart over 60 um
#   two 4 um lines 3 um apart over 60 um that end on a 10 um line
import argparse

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("case", choices=["close", "clear"])
parser.add_argument("output")
arguments = parser.parse_args()

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("planted")
topmetal2 = layout.layer(134, 0)


def line(x0, y0, x1, y1):
    top.shapes(topmetal2).insert(db.DBox(x0, y0, x1, y1))


if arguments.case == "close":
    line(0, 0, 60, 10)
    line(0, 13, 60, 23)
    line(100, 0, 160, 10)
    line(100, 13, 160, 17)
else:
    line(0, 0, 60, 10)
    line(0, 15, 60, 25)
    line(100, 0, 145, 10)
    line(100, 13, 145, 17)
    line(200, 0, 260, 4)
    line(200, 7, 260, 11)
    line(300, 0, 400, 10)
    line(320, 10, 324, 70)
    line(327, 10, 331, 70)
layout.write(arguments.output)
