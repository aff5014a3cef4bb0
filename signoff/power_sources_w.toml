# Supply feed points under the bump landings, written by scripts/power_sources.py
# from the strap layout of the routed DEF. Do not edit by hand.

[power.sources]
VDD = [["M9", 17.500, 17.500], ["M9", 17.500, 27.500], ["M9", 27.500, 17.500], ["M9", 27.500, 27.500], ["M9", 17.500, 97.500], ["M9", 17.500, 107.500], ["M9", 27.500, 97.500], ["M9", 27.500, 107.500], ["M9", 57.500, 57.500], ["M9", 57.500, 67.500], ["M9", 67.500, 57.500], ["M9", 67.500, 67.500], ["M9", 57.500, 137.500], ["M9", 57.500, 147.500], ["M9", 67.500, 137.500], ["M9", 67.500, 147.500], ["M9", 97.500, 17.500], ["M9", 97.500, 27.500], ["M9", 107.500, 17.500], ["M9", 107.500, 27.500], ["M9", 97.500, 97.500], ["M9", 97.500, 107.500], ["M9", 107.500, 97.500], ["M9", 107.500, 107.500], ["M9", 137.500, 57.500], ["M9", 137.500, 67.500], ["M9", 147.500, 57.500], ["M9", 147.500, 67.500], ["M9", 137.500, 137.500], ["M9", 137.500, 147.500], ["M9", 147.500, 137.500], ["M9", 147.500, 147.500], ["M9", 177.500, 17.500], ["M9", 177.500, 27.500], ["M9", 187.500, 17.500], ["M9", 187.500, 27.500], ["M9", 177.500, 97.500], ["M9", 177.500, 107.500], ["M9", 187.500, 97.500], ["M9", 187.500, 107.500]]
VSS = [["M9", 12.500, 52.500], ["M9", 12.500, 62.500], ["M9", 22.500, 52.500], ["M9", 22.500, 62.500], ["M9", 12.500, 132.500], ["M9", 12.500, 142.500], ["M9", 22.500, 132.500], ["M9", 22.500, 142.500], ["M9", 52.500, 12.500], ["M9", 52.500, 22.500], ["M9", 62.500, 12.500], ["M9", 62.500, 22.500], ["M9", 52.500, 92.500], ["M9", 52.500, 102.500], ["M9", 62.500, 92.500], ["M9", 62.500, 102.500], ["M9", 92.500, 52.500], ["M9", 92.500, 62.500], ["M9", 102.500, 52.500], ["M9", 102.500, 62.500], ["M9", 92.500, 132.500], ["M9", 92.500, 142.500], ["M9", 102.500, 132.500], ["M9", 102.500, 142.500], ["M9", 132.500, 12.500], ["M9", 132.500, 22.500], ["M9", 142.500, 12.500], ["M9", 142.500, 22.500], ["M9", 132.500, 92.500], ["M9", 132.500, 102.500], ["M9", 142.500, 92.500], ["M9", 142.500, 102.500], ["M9", 172.500, 52.500], ["M9", 172.500, 62.500], ["M9", 182.500, 52.500], ["M9", 182.500, 62.500], ["M9", 172.500, 132.500], ["M9", 172.500, 142.500], ["M9", 182.500, 132.500], ["M9", 182.500, 142.500]]
