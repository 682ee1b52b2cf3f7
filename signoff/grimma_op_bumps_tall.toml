# Bump feed points of the tall outline at phase 0 (scripts/bumps.py --centre-row on release 1.7's routed DEF): the
# chip's 50 um array with the die's centre between two columns and on a row, two columns by three rows, each bump
# feeding the M9 straps of its net under its 16 um pad. The project's IR check judges the other seven phases.
[power]
sources.VDD = [["M9", 30.16, 24.944], ["M9", 30.16, 32.944], ["M9", 30.16, 40.944], ["M9", 24.16, 24.944], ["M9", 24.16, 32.944], ["M9", 24.16, 40.944], ["M9", 30.16, 124.944], ["M9", 30.16, 132.944], ["M9", 30.16, 140.944], ["M9", 24.16, 124.944], ["M9", 24.16, 132.944], ["M9", 24.16, 140.944], ["M9", 84.16, 74.944], ["M9", 84.16, 82.944], ["M9", 84.16, 90.944], ["M9", 78.16, 74.944], ["M9", 78.16, 82.944], ["M9", 78.16, 90.944], ["M9", 72.16, 74.944], ["M9", 72.16, 82.944], ["M9", 72.16, 90.944]]
sources.VSS = [["M9", 33.16, 74.944], ["M9", 33.16, 82.944], ["M9", 33.16, 90.944], ["M9", 27.16, 74.944], ["M9", 27.16, 82.944], ["M9", 27.16, 90.944], ["M9", 21.16, 74.944], ["M9", 21.16, 82.944], ["M9", 21.16, 90.944], ["M9", 81.16, 24.944], ["M9", 81.16, 32.944], ["M9", 81.16, 40.944], ["M9", 75.16, 24.944], ["M9", 75.16, 32.944], ["M9", 75.16, 40.944], ["M9", 69.16, 24.944], ["M9", 69.16, 32.944], ["M9", 69.16, 40.944], ["M9", 81.16, 124.944], ["M9", 81.16, 132.944], ["M9", 81.16, 140.944], ["M9", 75.16, 124.944], ["M9", 75.16, 132.944], ["M9", 75.16, 140.944], ["M9", 69.16, 124.944], ["M9", 69.16, 132.944], ["M9", 69.16, 140.944]]
