# Feed points of the drop analysis, one for each bump of the parent at a 40 um pitch for each net.
# Written by signoff/power_sources.py from the floorplan's power grid; do not edit by hand.
[power]
sources.VDD = [["M9", 8.680, 21.071], ["M9", 8.680, 61.071], ["M9", 8.680, 101.071], ["M9", 8.680, 141.071], ["M9", 8.680, 181.071], ["M9", 8.680, 221.071], ["M9", 8.680, 261.071], ["M9", 8.680, 301.071], ["M9", 8.680, 341.071], ["M9", 48.680, 21.071], ["M9", 48.680, 61.071], ["M9", 48.680, 101.071], ["M9", 48.680, 141.071], ["M9", 48.680, 181.071], ["M9", 48.680, 221.071], ["M9", 48.680, 261.071], ["M9", 48.680, 301.071], ["M9", 48.680, 341.071], ["M9", 88.680, 21.071], ["M9", 88.680, 61.071], ["M9", 88.680, 101.071], ["M9", 88.680, 141.071], ["M9", 88.680, 181.071], ["M9", 88.680, 221.071], ["M9", 88.680, 261.071], ["M9", 88.680, 301.071], ["M9", 88.680, 341.071], ["M9", 128.680, 21.071], ["M9", 128.680, 61.071], ["M9", 128.680, 101.071], ["M9", 128.680, 141.071], ["M9", 128.680, 181.071], ["M9", 128.680, 221.071], ["M9", 128.680, 261.071], ["M9", 128.680, 301.071], ["M9", 128.680, 341.071], ["M9", 168.680, 21.071], ["M9", 168.680, 61.071], ["M9", 168.680, 101.071], ["M9", 168.680, 141.071], ["M9", 168.680, 181.071], ["M9", 168.680, 221.071], ["M9", 168.680, 261.071], ["M9", 168.680, 301.071], ["M9", 168.680, 341.071]]
sources.VSS = [["M9", 26.080, 41.071], ["M9", 26.080, 81.071], ["M9", 26.080, 121.071], ["M9", 26.080, 161.071], ["M9", 26.080, 201.071], ["M9", 26.080, 241.071], ["M9", 26.080, 281.071], ["M9", 26.080, 321.071], ["M9", 66.080, 41.071], ["M9", 66.080, 81.071], ["M9", 66.080, 121.071], ["M9", 66.080, 161.071], ["M9", 66.080, 201.071], ["M9", 66.080, 241.071], ["M9", 66.080, 281.071], ["M9", 66.080, 321.071], ["M9", 106.080, 41.071], ["M9", 106.080, 81.071], ["M9", 106.080, 121.071], ["M9", 106.080, 161.071], ["M9", 106.080, 201.071], ["M9", 106.080, 241.071], ["M9", 106.080, 281.071], ["M9", 106.080, 321.071], ["M9", 146.080, 41.071], ["M9", 146.080, 81.071], ["M9", 146.080, 121.071], ["M9", 146.080, 161.071], ["M9", 146.080, 201.071], ["M9", 146.080, 241.071], ["M9", 146.080, 281.071], ["M9", 146.080, 321.071], ["M9", 166.080, 41.071], ["M9", 166.080, 81.071], ["M9", 166.080, 121.071], ["M9", 166.080, 161.071], ["M9", 166.080, 201.071], ["M9", 166.080, 241.071], ["M9", 166.080, 281.071], ["M9", 166.080, 321.071]]
