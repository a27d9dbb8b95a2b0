#!/usr/bin/env python3
"""Print the top's power.sources lines for the sign-off configuration.

Bumps stand at x = 20 + 50i, y = 29 + 50j um with 16 um pads. Each feeds every M9 strap
of its net that lies wholly under its pad, at three points along the strap.
"""

PITCH = 6.25
WIDTH = 1.6
FIRST = 5.08  # centre of the first strap of the first net (VDD or VDD_GPU)
PAD = 16.0
DIE_WIDTH = 390.0
ROWS = 5


def straps(second):
    """Centres of the M9 straps of the first or the second net across the die"""
    start = FIRST + (PITCH / 2 if second else 0.0)
    centres = []
    centre = start
    while centre + WIDTH / 2 <= DIE_WIDTH:
        centres.append(round(centre, 3))
        centre += PITCH
    return centres


def bump_net(column, row):
    if row == 0:
        return "VDD" if column % 2 == 0 else "VSS"
    return "VDD_GPU" if (column + row) % 2 == 0 else "VSS"


points = {"VDD": [], "VDD_GPU": [], "VSS": []}
for row in range(ROWS):
    y = 29.0 + 50.0 * row
    for column in range(8):
        x = 20.0 + 50.0 * column
        net = bump_net(column, row)
        for centre in straps(net == "VSS"):
            if abs(centre - x) + WIDTH / 2 <= PAD / 2:
                for offset in (-7.0, 0.0, 7.0):
                    points[net].append(f'["M9", {centre}, {y + offset}]')

for net in ("VDD", "VDD_GPU", "VSS"):
    print(f"sources.{net} = [{', '.join(points[net])}]")
