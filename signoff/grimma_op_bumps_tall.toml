# Bump feed points of the tall outline at phase 0 (scripts/bumps.py --centre-row on release 1.7's routed DEF): the
# chip's 50 um array with the die's centre between two columns and on a row, two columns by three rows, each bump
# feeding the M9 straps of its net under its 16 um pad. The project's IR check judges the other seven phases.
[power]
sources.VDD = [["M9", 32.32, 24.944], ["M9", 32.32, 32.944], ["M9", 32.32, 40.944], ["M9", 25.84, 24.944], ["M9", 25.84, 32.944], ["M9", 25.84, 40.944], ["M9", 19.36, 24.944], ["M9", 19.36, 32.944], ["M9", 19.36, 40.944], ["M9", 32.32, 124.944], ["M9", 32.32, 132.944], ["M9", 32.32, 140.944], ["M9", 25.84, 124.944], ["M9", 25.84, 132.944], ["M9", 25.84, 140.944], ["M9", 19.36, 124.944], ["M9", 19.36, 132.944], ["M9", 19.36, 140.944], ["M9", 84.16, 74.944], ["M9", 84.16, 82.944], ["M9", 84.16, 90.944], ["M9", 77.68, 74.944], ["M9", 77.68, 82.944], ["M9", 77.68, 90.944], ["M9", 71.2, 74.944], ["M9", 71.2, 82.944], ["M9", 71.2, 90.944]]
sources.VSS = [["M9", 29.08, 74.944], ["M9", 29.08, 82.944], ["M9", 29.08, 90.944], ["M9", 22.6, 74.944], ["M9", 22.6, 82.944], ["M9", 22.6, 90.944], ["M9", 80.92, 24.944], ["M9", 80.92, 32.944], ["M9", 80.92, 40.944], ["M9", 74.44, 24.944], ["M9", 74.44, 32.944], ["M9", 74.44, 40.944], ["M9", 80.92, 124.944], ["M9", 80.92, 132.944], ["M9", 80.92, 140.944], ["M9", 74.44, 124.944], ["M9", 74.44, 132.944], ["M9", 74.44, 140.944]]
