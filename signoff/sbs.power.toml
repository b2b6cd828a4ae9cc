# Feed points of the drop analysis: the pads of the parent's bumps, 40 um apart for each net, on the M9 straps.
# Written by signoff/power_sources.py from the floorplan's power grid; do not edit by hand.
[power]
sources.VDD = [["M9", 6.180, 13.071], ["M9", 6.180, 15.071], ["M9", 6.180, 17.071], ["M9", 6.180, 19.071], ["M9", 6.180, 21.071], ["M9", 6.180, 23.071], ["M9", 6.180, 25.071], ["M9", 6.180, 27.071], ["M9", 6.180, 29.071], ["M9", 6.180, 53.071], ["M9", 6.180, 55.071], ["M9", 6.180, 57.071], ["M9", 6.180, 59.071], ["M9", 6.180, 61.071], ["M9", 6.180, 63.071], ["M9", 6.180, 65.071], ["M9", 6.180, 67.071], ["M9", 6.180, 69.071], ["M9", 6.180, 93.071], ["M9", 6.180, 95.071], ["M9", 6.180, 97.071], ["M9", 6.180, 99.071], ["M9", 6.180, 101.071], ["M9", 6.180, 103.071], ["M9", 6.180, 105.071], ["M9", 6.180, 107.071], ["M9", 6.180, 109.071], ["M9", 6.180, 133.071], ["M9", 6.180, 135.071], ["M9", 6.180, 137.071], ["M9", 6.180, 139.071], ["M9", 6.180, 141.071], ["M9", 6.180, 143.071], ["M9", 6.180, 145.071], ["M9", 6.180, 147.071], ["M9", 6.180, 149.071], ["M9", 6.180, 173.071], ["M9", 6.180, 175.071], ["M9", 6.180, 177.071], ["M9", 6.180, 179.071], ["M9", 6.180, 181.071], ["M9", 6.180, 183.071], ["M9", 6.180, 185.071], ["M9", 6.180, 187.071], ["M9", 6.180, 189.071], ["M9", 6.180, 213.071], ["M9", 6.180, 215.071], ["M9", 6.180, 217.071], ["M9", 6.180, 219.071], ["M9", 6.180, 221.071], ["M9", 6.180, 223.071], ["M9", 6.180, 225.071], ["M9", 6.180, 227.071], ["M9", 6.180, 229.071], ["M9", 6.180, 253.071], ["M9", 6.180, 255.071], ["M9", 6.180, 257.071], ["M9", 6.180, 259.071], ["M9", 6.180, 261.071], ["M9", 6.180, 263.071], ["M9", 6.180, 265.071], ["M9", 6.180, 267.071], ["M9", 6.180, 269.071], ["M9", 6.180, 293.071], ["M9", 6.180, 295.071], ["M9", 6.180, 297.071], ["M9", 6.180, 299.071], ["M9", 6.180, 301.071], ["M9", 6.180, 303.071], ["M9", 6.180, 305.071], ["M9", 6.180, 307.071], ["M9", 6.180, 309.071], ["M9", 6.180, 333.071], ["M9", 6.180, 335.071], ["M9", 6.180, 337.071], ["M9", 6.180, 339.071], ["M9", 6.180, 341.071], ["M9", 6.180, 343.071], ["M9", 6.180, 345.071], ["M9", 6.180, 347.071], ["M9", 6.180, 349.071], ["M9", 46.180, 13.071], ["M9", 46.180, 15.071], ["M9", 46.180, 17.071], ["M9", 46.180, 19.071], ["M9", 46.180, 21.071], ["M9", 46.180, 23.071], ["M9", 46.180, 25.071], ["M9", 46.180, 27.071], ["M9", 46.180, 29.071], ["M9", 46.180, 53.071], ["M9", 46.180, 55.071], ["M9", 46.180, 57.071], ["M9", 46.180, 59.071], ["M9", 46.180, 61.071], ["M9", 46.180, 63.071], ["M9", 46.180, 65.071], ["M9", 46.180, 67.071], ["M9", 46.180, 69.071], ["M9", 46.180, 93.071], ["M9", 46.180, 95.071], ["M9", 46.180, 97.071], ["M9", 46.180, 99.071], ["M9", 46.180, 101.071], ["M9", 46.180, 103.071], ["M9", 46.180, 105.071], ["M9", 46.180, 107.071], ["M9", 46.180, 109.071], ["M9", 46.180, 133.071], ["M9", 46.180, 135.071], ["M9", 46.180, 137.071], ["M9", 46.180, 139.071], ["M9", 46.180, 141.071], ["M9", 46.180, 143.071], ["M9", 46.180, 145.071], ["M9", 46.180, 147.071], ["M9", 46.180, 149.071], ["M9", 46.180, 173.071], ["M9", 46.180, 175.071], ["M9", 46.180, 177.071], ["M9", 46.180, 179.071], ["M9", 46.180, 181.071], ["M9", 46.180, 183.071], ["M9", 46.180, 185.071], ["M9", 46.180, 187.071], ["M9", 46.180, 189.071], ["M9", 46.180, 213.071], ["M9", 46.180, 215.071], ["M9", 46.180, 217.071], ["M9", 46.180, 219.071], ["M9", 46.180, 221.071], ["M9", 46.180, 223.071], ["M9", 46.180, 225.071], ["M9", 46.180, 227.071], ["M9", 46.180, 229.071], ["M9", 46.180, 253.071], ["M9", 46.180, 255.071], ["M9", 46.180, 257.071], ["M9", 46.180, 259.071], ["M9", 46.180, 261.071], ["M9", 46.180, 263.071], ["M9", 46.180, 265.071], ["M9", 46.180, 267.071], ["M9", 46.180, 269.071], ["M9", 46.180, 293.071], ["M9", 46.180, 295.071], ["M9", 46.180, 297.071], ["M9", 46.180, 299.071], ["M9", 46.180, 301.071], ["M9", 46.180, 303.071], ["M9", 46.180, 305.071], ["M9", 46.180, 307.071], ["M9", 46.180, 309.071], ["M9", 46.180, 333.071], ["M9", 46.180, 335.071], ["M9", 46.180, 337.071], ["M9", 46.180, 339.071], ["M9", 46.180, 341.071], ["M9", 46.180, 343.071], ["M9", 46.180, 345.071], ["M9", 46.180, 347.071], ["M9", 46.180, 349.071], ["M9", 86.180, 13.071], ["M9", 86.180, 15.071], ["M9", 86.180, 17.071], ["M9", 86.180, 19.071], ["M9", 86.180, 21.071], ["M9", 86.180, 23.071], ["M9", 86.180, 25.071], ["M9", 86.180, 27.071], ["M9", 86.180, 29.071], ["M9", 86.180, 53.071], ["M9", 86.180, 55.071], ["M9", 86.180, 57.071], ["M9", 86.180, 59.071], ["M9", 86.180, 61.071], ["M9", 86.180, 63.071], ["M9", 86.180, 65.071], ["M9", 86.180, 67.071], ["M9", 86.180, 69.071], ["M9", 86.180, 93.071], ["M9", 86.180, 95.071], ["M9", 86.180, 97.071], ["M9", 86.180, 99.071], ["M9", 86.180, 101.071], ["M9", 86.180, 103.071], ["M9", 86.180, 105.071], ["M9", 86.180, 107.071], ["M9", 86.180, 109.071], ["M9", 86.180, 133.071], ["M9", 86.180, 135.071], ["M9", 86.180, 137.071], ["M9", 86.180, 139.071], ["M9", 86.180, 141.071], ["M9", 86.180, 143.071], ["M9", 86.180, 145.071], ["M9", 86.180, 147.071], ["M9", 86.180, 149.071], ["M9", 86.180, 173.071], ["M9", 86.180, 175.071], ["M9", 86.180, 177.071], ["M9", 86.180, 179.071], ["M9", 86.180, 181.071], ["M9", 86.180, 183.071], ["M9", 86.180, 185.071], ["M9", 86.180, 187.071], ["M9", 86.180, 189.071], ["M9", 86.180, 213.071], ["M9", 86.180, 215.071], ["M9", 86.180, 217.071], ["M9", 86.180, 219.071], ["M9", 86.180, 221.071], ["M9", 86.180, 223.071], ["M9", 86.180, 225.071], ["M9", 86.180, 227.071], ["M9", 86.180, 229.071], ["M9", 86.180, 253.071], ["M9", 86.180, 255.071], ["M9", 86.180, 257.071], ["M9", 86.180, 259.071], ["M9", 86.180, 261.071], ["M9", 86.180, 263.071], ["M9", 86.180, 265.071], ["M9", 86.180, 267.071], ["M9", 86.180, 269.071], ["M9", 86.180, 293.071], ["M9", 86.180, 295.071], ["M9", 86.180, 297.071], ["M9", 86.180, 299.071], ["M9", 86.180, 301.071], ["M9", 86.180, 303.071], ["M9", 86.180, 305.071], ["M9", 86.180, 307.071], ["M9", 86.180, 309.071], ["M9", 86.180, 333.071], ["M9", 86.180, 335.071], ["M9", 86.180, 337.071], ["M9", 86.180, 339.071], ["M9", 86.180, 341.071], ["M9", 86.180, 343.071], ["M9", 86.180, 345.071], ["M9", 86.180, 347.071], ["M9", 86.180, 349.071], ["M9", 126.180, 13.071], ["M9", 126.180, 15.071], ["M9", 126.180, 17.071], ["M9", 126.180, 19.071], ["M9", 126.180, 21.071], ["M9", 126.180, 23.071], ["M9", 126.180, 25.071], ["M9", 126.180, 27.071], ["M9", 126.180, 29.071], ["M9", 126.180, 53.071], ["M9", 126.180, 55.071], ["M9", 126.180, 57.071], ["M9", 126.180, 59.071], ["M9", 126.180, 61.071], ["M9", 126.180, 63.071], ["M9", 126.180, 65.071], ["M9", 126.180, 67.071], ["M9", 126.180, 69.071], ["M9", 126.180, 93.071], ["M9", 126.180, 95.071], ["M9", 126.180, 97.071], ["M9", 126.180, 99.071], ["M9", 126.180, 101.071], ["M9", 126.180, 103.071], ["M9", 126.180, 105.071], ["M9", 126.180, 107.071], ["M9", 126.180, 109.071], ["M9", 126.180, 133.071], ["M9", 126.180, 135.071], ["M9", 126.180, 137.071], ["M9", 126.180, 139.071], ["M9", 126.180, 141.071], ["M9", 126.180, 143.071], ["M9", 126.180, 145.071], ["M9", 126.180, 147.071], ["M9", 126.180, 149.071], ["M9", 126.180, 173.071], ["M9", 126.180, 175.071], ["M9", 126.180, 177.071], ["M9", 126.180, 179.071], ["M9", 126.180, 181.071], ["M9", 126.180, 183.071], ["M9", 126.180, 185.071], ["M9", 126.180, 187.071], ["M9", 126.180, 189.071], ["M9", 126.180, 213.071], ["M9", 126.180, 215.071], ["M9", 126.180, 217.071], ["M9", 126.180, 219.071], ["M9", 126.180, 221.071], ["M9", 126.180, 223.071], ["M9", 126.180, 225.071], ["M9", 126.180, 227.071], ["M9", 126.180, 229.071], ["M9", 126.180, 253.071], ["M9", 126.180, 255.071], ["M9", 126.180, 257.071], ["M9", 126.180, 259.071], ["M9", 126.180, 261.071], ["M9", 126.180, 263.071], ["M9", 126.180, 265.071], ["M9", 126.180, 267.071], ["M9", 126.180, 269.071], ["M9", 126.180, 293.071], ["M9", 126.180, 295.071], ["M9", 126.180, 297.071], ["M9", 126.180, 299.071], ["M9", 126.180, 301.071], ["M9", 126.180, 303.071], ["M9", 126.180, 305.071], ["M9", 126.180, 307.071], ["M9", 126.180, 309.071], ["M9", 126.180, 333.071], ["M9", 126.180, 335.071], ["M9", 126.180, 337.071], ["M9", 126.180, 339.071], ["M9", 126.180, 341.071], ["M9", 126.180, 343.071], ["M9", 126.180, 345.071], ["M9", 126.180, 347.071], ["M9", 126.180, 349.071], ["M9", 166.180, 13.071], ["M9", 166.180, 15.071], ["M9", 166.180, 17.071], ["M9", 166.180, 19.071], ["M9", 166.180, 21.071], ["M9", 166.180, 23.071], ["M9", 166.180, 25.071], ["M9", 166.180, 27.071], ["M9", 166.180, 29.071], ["M9", 166.180, 53.071], ["M9", 166.180, 55.071], ["M9", 166.180, 57.071], ["M9", 166.180, 59.071], ["M9", 166.180, 61.071], ["M9", 166.180, 63.071], ["M9", 166.180, 65.071], ["M9", 166.180, 67.071], ["M9", 166.180, 69.071], ["M9", 166.180, 93.071], ["M9", 166.180, 95.071], ["M9", 166.180, 97.071], ["M9", 166.180, 99.071], ["M9", 166.180, 101.071], ["M9", 166.180, 103.071], ["M9", 166.180, 105.071], ["M9", 166.180, 107.071], ["M9", 166.180, 109.071], ["M9", 166.180, 133.071], ["M9", 166.180, 135.071], ["M9", 166.180, 137.071], ["M9", 166.180, 139.071], ["M9", 166.180, 141.071], ["M9", 166.180, 143.071], ["M9", 166.180, 145.071], ["M9", 166.180, 147.071], ["M9", 166.180, 149.071], ["M9", 166.180, 173.071], ["M9", 166.180, 175.071], ["M9", 166.180, 177.071], ["M9", 166.180, 179.071], ["M9", 166.180, 181.071], ["M9", 166.180, 183.071], ["M9", 166.180, 185.071], ["M9", 166.180, 187.071], ["M9", 166.180, 189.071], ["M9", 166.180, 213.071], ["M9", 166.180, 215.071], ["M9", 166.180, 217.071], ["M9", 166.180, 219.071], ["M9", 166.180, 221.071], ["M9", 166.180, 223.071], ["M9", 166.180, 225.071], ["M9", 166.180, 227.071], ["M9", 166.180, 229.071], ["M9", 166.180, 253.071], ["M9", 166.180, 255.071], ["M9", 166.180, 257.071], ["M9", 166.180, 259.071], ["M9", 166.180, 261.071], ["M9", 166.180, 263.071], ["M9", 166.180, 265.071], ["M9", 166.180, 267.071], ["M9", 166.180, 269.071], ["M9", 166.180, 293.071], ["M9", 166.180, 295.071], ["M9", 166.180, 297.071], ["M9", 166.180, 299.071], ["M9", 166.180, 301.071], ["M9", 166.180, 303.071], ["M9", 166.180, 305.071], ["M9", 166.180, 307.071], ["M9", 166.180, 309.071], ["M9", 166.180, 333.071], ["M9", 166.180, 335.071], ["M9", 166.180, 337.071], ["M9", 166.180, 339.071], ["M9", 166.180, 341.071], ["M9", 166.180, 343.071], ["M9", 166.180, 345.071], ["M9", 166.180, 347.071], ["M9", 166.180, 349.071]]
sources.VSS = [["M9", 23.580, 33.071], ["M9", 23.580, 35.071], ["M9", 23.580, 37.071], ["M9", 23.580, 39.071], ["M9", 23.580, 41.071], ["M9", 23.580, 43.071], ["M9", 23.580, 45.071], ["M9", 23.580, 47.071], ["M9", 23.580, 49.071], ["M9", 23.580, 73.071], ["M9", 23.580, 75.071], ["M9", 23.580, 77.071], ["M9", 23.580, 79.071], ["M9", 23.580, 81.071], ["M9", 23.580, 83.071], ["M9", 23.580, 85.071], ["M9", 23.580, 87.071], ["M9", 23.580, 89.071], ["M9", 23.580, 113.071], ["M9", 23.580, 115.071], ["M9", 23.580, 117.071], ["M9", 23.580, 119.071], ["M9", 23.580, 121.071], ["M9", 23.580, 123.071], ["M9", 23.580, 125.071], ["M9", 23.580, 127.071], ["M9", 23.580, 129.071], ["M9", 23.580, 153.071], ["M9", 23.580, 155.071], ["M9", 23.580, 157.071], ["M9", 23.580, 159.071], ["M9", 23.580, 161.071], ["M9", 23.580, 163.071], ["M9", 23.580, 165.071], ["M9", 23.580, 167.071], ["M9", 23.580, 169.071], ["M9", 23.580, 193.071], ["M9", 23.580, 195.071], ["M9", 23.580, 197.071], ["M9", 23.580, 199.071], ["M9", 23.580, 201.071], ["M9", 23.580, 203.071], ["M9", 23.580, 205.071], ["M9", 23.580, 207.071], ["M9", 23.580, 209.071], ["M9", 23.580, 233.071], ["M9", 23.580, 235.071], ["M9", 23.580, 237.071], ["M9", 23.580, 239.071], ["M9", 23.580, 241.071], ["M9", 23.580, 243.071], ["M9", 23.580, 245.071], ["M9", 23.580, 247.071], ["M9", 23.580, 249.071], ["M9", 23.580, 273.071], ["M9", 23.580, 275.071], ["M9", 23.580, 277.071], ["M9", 23.580, 279.071], ["M9", 23.580, 281.071], ["M9", 23.580, 283.071], ["M9", 23.580, 285.071], ["M9", 23.580, 287.071], ["M9", 23.580, 289.071], ["M9", 23.580, 313.071], ["M9", 23.580, 315.071], ["M9", 23.580, 317.071], ["M9", 23.580, 319.071], ["M9", 23.580, 321.071], ["M9", 23.580, 323.071], ["M9", 23.580, 325.071], ["M9", 23.580, 327.071], ["M9", 23.580, 329.071], ["M9", 63.580, 33.071], ["M9", 63.580, 35.071], ["M9", 63.580, 37.071], ["M9", 63.580, 39.071], ["M9", 63.580, 41.071], ["M9", 63.580, 43.071], ["M9", 63.580, 45.071], ["M9", 63.580, 47.071], ["M9", 63.580, 49.071], ["M9", 63.580, 73.071], ["M9", 63.580, 75.071], ["M9", 63.580, 77.071], ["M9", 63.580, 79.071], ["M9", 63.580, 81.071], ["M9", 63.580, 83.071], ["M9", 63.580, 85.071], ["M9", 63.580, 87.071], ["M9", 63.580, 89.071], ["M9", 63.580, 113.071], ["M9", 63.580, 115.071], ["M9", 63.580, 117.071], ["M9", 63.580, 119.071], ["M9", 63.580, 121.071], ["M9", 63.580, 123.071], ["M9", 63.580, 125.071], ["M9", 63.580, 127.071], ["M9", 63.580, 129.071], ["M9", 63.580, 153.071], ["M9", 63.580, 155.071], ["M9", 63.580, 157.071], ["M9", 63.580, 159.071], ["M9", 63.580, 161.071], ["M9", 63.580, 163.071], ["M9", 63.580, 165.071], ["M9", 63.580, 167.071], ["M9", 63.580, 169.071], ["M9", 63.580, 193.071], ["M9", 63.580, 195.071], ["M9", 63.580, 197.071], ["M9", 63.580, 199.071], ["M9", 63.580, 201.071], ["M9", 63.580, 203.071], ["M9", 63.580, 205.071], ["M9", 63.580, 207.071], ["M9", 63.580, 209.071], ["M9", 63.580, 233.071], ["M9", 63.580, 235.071], ["M9", 63.580, 237.071], ["M9", 63.580, 239.071], ["M9", 63.580, 241.071], ["M9", 63.580, 243.071], ["M9", 63.580, 245.071], ["M9", 63.580, 247.071], ["M9", 63.580, 249.071], ["M9", 63.580, 273.071], ["M9", 63.580, 275.071], ["M9", 63.580, 277.071], ["M9", 63.580, 279.071], ["M9", 63.580, 281.071], ["M9", 63.580, 283.071], ["M9", 63.580, 285.071], ["M9", 63.580, 287.071], ["M9", 63.580, 289.071], ["M9", 63.580, 313.071], ["M9", 63.580, 315.071], ["M9", 63.580, 317.071], ["M9", 63.580, 319.071], ["M9", 63.580, 321.071], ["M9", 63.580, 323.071], ["M9", 63.580, 325.071], ["M9", 63.580, 327.071], ["M9", 63.580, 329.071], ["M9", 103.580, 33.071], ["M9", 103.580, 35.071], ["M9", 103.580, 37.071], ["M9", 103.580, 39.071], ["M9", 103.580, 41.071], ["M9", 103.580, 43.071], ["M9", 103.580, 45.071], ["M9", 103.580, 47.071], ["M9", 103.580, 49.071], ["M9", 103.580, 73.071], ["M9", 103.580, 75.071], ["M9", 103.580, 77.071], ["M9", 103.580, 79.071], ["M9", 103.580, 81.071], ["M9", 103.580, 83.071], ["M9", 103.580, 85.071], ["M9", 103.580, 87.071], ["M9", 103.580, 89.071], ["M9", 103.580, 113.071], ["M9", 103.580, 115.071], ["M9", 103.580, 117.071], ["M9", 103.580, 119.071], ["M9", 103.580, 121.071], ["M9", 103.580, 123.071], ["M9", 103.580, 125.071], ["M9", 103.580, 127.071], ["M9", 103.580, 129.071], ["M9", 103.580, 153.071], ["M9", 103.580, 155.071], ["M9", 103.580, 157.071], ["M9", 103.580, 159.071], ["M9", 103.580, 161.071], ["M9", 103.580, 163.071], ["M9", 103.580, 165.071], ["M9", 103.580, 167.071], ["M9", 103.580, 169.071], ["M9", 103.580, 193.071], ["M9", 103.580, 195.071], ["M9", 103.580, 197.071], ["M9", 103.580, 199.071], ["M9", 103.580, 201.071], ["M9", 103.580, 203.071], ["M9", 103.580, 205.071], ["M9", 103.580, 207.071], ["M9", 103.580, 209.071], ["M9", 103.580, 233.071], ["M9", 103.580, 235.071], ["M9", 103.580, 237.071], ["M9", 103.580, 239.071], ["M9", 103.580, 241.071], ["M9", 103.580, 243.071], ["M9", 103.580, 245.071], ["M9", 103.580, 247.071], ["M9", 103.580, 249.071], ["M9", 103.580, 273.071], ["M9", 103.580, 275.071], ["M9", 103.580, 277.071], ["M9", 103.580, 279.071], ["M9", 103.580, 281.071], ["M9", 103.580, 283.071], ["M9", 103.580, 285.071], ["M9", 103.580, 287.071], ["M9", 103.580, 289.071], ["M9", 103.580, 313.071], ["M9", 103.580, 315.071], ["M9", 103.580, 317.071], ["M9", 103.580, 319.071], ["M9", 103.580, 321.071], ["M9", 103.580, 323.071], ["M9", 103.580, 325.071], ["M9", 103.580, 327.071], ["M9", 103.580, 329.071], ["M9", 143.580, 33.071], ["M9", 143.580, 35.071], ["M9", 143.580, 37.071], ["M9", 143.580, 39.071], ["M9", 143.580, 41.071], ["M9", 143.580, 43.071], ["M9", 143.580, 45.071], ["M9", 143.580, 47.071], ["M9", 143.580, 49.071], ["M9", 143.580, 73.071], ["M9", 143.580, 75.071], ["M9", 143.580, 77.071], ["M9", 143.580, 79.071], ["M9", 143.580, 81.071], ["M9", 143.580, 83.071], ["M9", 143.580, 85.071], ["M9", 143.580, 87.071], ["M9", 143.580, 89.071], ["M9", 143.580, 113.071], ["M9", 143.580, 115.071], ["M9", 143.580, 117.071], ["M9", 143.580, 119.071], ["M9", 143.580, 121.071], ["M9", 143.580, 123.071], ["M9", 143.580, 125.071], ["M9", 143.580, 127.071], ["M9", 143.580, 129.071], ["M9", 143.580, 153.071], ["M9", 143.580, 155.071], ["M9", 143.580, 157.071], ["M9", 143.580, 159.071], ["M9", 143.580, 161.071], ["M9", 143.580, 163.071], ["M9", 143.580, 165.071], ["M9", 143.580, 167.071], ["M9", 143.580, 169.071], ["M9", 143.580, 193.071], ["M9", 143.580, 195.071], ["M9", 143.580, 197.071], ["M9", 143.580, 199.071], ["M9", 143.580, 201.071], ["M9", 143.580, 203.071], ["M9", 143.580, 205.071], ["M9", 143.580, 207.071], ["M9", 143.580, 209.071], ["M9", 143.580, 233.071], ["M9", 143.580, 235.071], ["M9", 143.580, 237.071], ["M9", 143.580, 239.071], ["M9", 143.580, 241.071], ["M9", 143.580, 243.071], ["M9", 143.580, 245.071], ["M9", 143.580, 247.071], ["M9", 143.580, 249.071], ["M9", 143.580, 273.071], ["M9", 143.580, 275.071], ["M9", 143.580, 277.071], ["M9", 143.580, 279.071], ["M9", 143.580, 281.071], ["M9", 143.580, 283.071], ["M9", 143.580, 285.071], ["M9", 143.580, 287.071], ["M9", 143.580, 289.071], ["M9", 143.580, 313.071], ["M9", 143.580, 315.071], ["M9", 143.580, 317.071], ["M9", 143.580, 319.071], ["M9", 143.580, 321.071], ["M9", 143.580, 323.071], ["M9", 143.580, 325.071], ["M9", 143.580, 327.071], ["M9", 143.580, 329.071], ["M9", 173.580, 33.071], ["M9", 173.580, 35.071], ["M9", 173.580, 37.071], ["M9", 173.580, 39.071], ["M9", 173.580, 41.071], ["M9", 173.580, 43.071], ["M9", 173.580, 45.071], ["M9", 173.580, 47.071], ["M9", 173.580, 49.071], ["M9", 173.580, 73.071], ["M9", 173.580, 75.071], ["M9", 173.580, 77.071], ["M9", 173.580, 79.071], ["M9", 173.580, 81.071], ["M9", 173.580, 83.071], ["M9", 173.580, 85.071], ["M9", 173.580, 87.071], ["M9", 173.580, 89.071], ["M9", 173.580, 113.071], ["M9", 173.580, 115.071], ["M9", 173.580, 117.071], ["M9", 173.580, 119.071], ["M9", 173.580, 121.071], ["M9", 173.580, 123.071], ["M9", 173.580, 125.071], ["M9", 173.580, 127.071], ["M9", 173.580, 129.071], ["M9", 173.580, 153.071], ["M9", 173.580, 155.071], ["M9", 173.580, 157.071], ["M9", 173.580, 159.071], ["M9", 173.580, 161.071], ["M9", 173.580, 163.071], ["M9", 173.580, 165.071], ["M9", 173.580, 167.071], ["M9", 173.580, 169.071], ["M9", 173.580, 193.071], ["M9", 173.580, 195.071], ["M9", 173.580, 197.071], ["M9", 173.580, 199.071], ["M9", 173.580, 201.071], ["M9", 173.580, 203.071], ["M9", 173.580, 205.071], ["M9", 173.580, 207.071], ["M9", 173.580, 209.071], ["M9", 173.580, 233.071], ["M9", 173.580, 235.071], ["M9", 173.580, 237.071], ["M9", 173.580, 239.071], ["M9", 173.580, 241.071], ["M9", 173.580, 243.071], ["M9", 173.580, 245.071], ["M9", 173.580, 247.071], ["M9", 173.580, 249.071], ["M9", 173.580, 273.071], ["M9", 173.580, 275.071], ["M9", 173.580, 277.071], ["M9", 173.580, 279.071], ["M9", 173.580, 281.071], ["M9", 173.580, 283.071], ["M9", 173.580, 285.071], ["M9", 173.580, 287.071], ["M9", 173.580, 289.071], ["M9", 173.580, 313.071], ["M9", 173.580, 315.071], ["M9", 173.580, 317.071], ["M9", 173.580, 319.071], ["M9", 173.580, 321.071], ["M9", 173.580, 323.071], ["M9", 173.580, 325.071], ["M9", 173.580, 327.071], ["M9", 173.580, 329.071]]
