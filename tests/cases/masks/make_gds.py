#!/usr/bin/env python3
"""Writes the mask comparison cases: a small layout with one M1 and one M2 shape, and the same layout with the
M1 shape grown by one grid step. Run with a Python that has the klayout module."""

import os

import klayout.db as db

HERE = os.path.dirname(os.path.abspath(__file__))
M1 = (19, 0)
M2 = (20, 0)


def write(name, m1_right):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("salamis_dlm")
    top.shapes(layout.layer(*M1)).insert(db.Box(0, 0, m1_right, 18))
    top.shapes(layout.layer(*M2)).insert(db.Box(0, 0, 500, 18))
    layout.write(os.path.join(HERE, name))


write("before.gds", 200)
write("m1_grown.gds", 201)
