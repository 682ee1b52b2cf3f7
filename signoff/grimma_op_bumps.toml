# Bump feed points of the wide outline (scripts/bumps.py on the routed DEF), shared by releases 1.0 to 1.6 and the
# 900 MHz grade

# Bumps on a 50 um array, VDD and VSS in a checkerboard, with the die centre in the middle of one array cell. Each
# bump feeds the M9 straps of its net under its 16 um pad. The points follow the die of 165.888 x 103.68 um.
[power]
sources.VDD = [["M9", 12.88, 18.84], ["M9", 12.88, 26.84], ["M9", 12.88, 34.84], ["M9", 6.4, 18.84], ["M9", 6.4, 26.84], ["M9", 6.4, 34.84], ["M9", 64.72, 68.84], ["M9", 64.72, 76.84], ["M9", 64.72, 84.84], ["M9", 58.24, 68.84], ["M9", 58.24, 76.84], ["M9", 58.24, 84.84], ["M9", 51.76, 68.84], ["M9", 51.76, 76.84], ["M9", 51.76, 84.84], ["M9", 110.08, 18.84], ["M9", 110.08, 26.84], ["M9", 110.08, 34.84], ["M9", 103.6, 18.84], ["M9", 103.6, 26.84], ["M9", 103.6, 34.84], ["M9", 161.92, 68.84], ["M9", 161.92, 76.84], ["M9", 161.92, 84.84], ["M9", 155.44, 68.84], ["M9", 155.44, 76.84], ["M9", 155.44, 84.84]]
sources.VSS = [["M9", 9.64, 68.84], ["M9", 9.64, 76.84], ["M9", 9.64, 84.84], ["M9", 3.16, 68.84], ["M9", 3.16, 76.84], ["M9", 3.16, 84.84], ["M9", 61.48, 18.84], ["M9", 61.48, 26.84], ["M9", 61.48, 34.84], ["M9", 55.0, 18.84], ["M9", 55.0, 26.84], ["M9", 55.0, 34.84], ["M9", 113.32, 68.84], ["M9", 113.32, 76.84], ["M9", 113.32, 84.84], ["M9", 106.84, 68.84], ["M9", 106.84, 76.84], ["M9", 106.84, 84.84], ["M9", 100.36, 68.84], ["M9", 100.36, 76.84], ["M9", 100.36, 84.84], ["M9", 158.68, 18.84], ["M9", 158.68, 26.84], ["M9", 158.68, 34.84], ["M9", 152.2, 18.84], ["M9", 152.2, 26.84], ["M9", 152.2, 34.84]]
