# Written by scripts/power_sources.py from build/dcu_top/3_pdn.odb; run it again when the grid moves.
# Each rail's bumps stand 43.2 um apart, 5 M9 strap periods of 8.64 um, near the
# specification's 50 um with every bump over an M9 strap of its own rail. The drop analysis draws each
# partition's current at the middle of its M6 pins (x = 53.712 um). One column of each rail stands on
# that rail's strap nearest this line, so both rails meet the partitions alike. VSS rows lie half a
# pitch above VDD rows. Each bump feeds its strap at 5 points spread over the 16 um of its pad.
# VDD bumps: x = 8.412, 51.612, 94.812, 138.012, 181.212; y = 10.8, 54, 97.2, 140.4, 183.6, 226.8, 270, 313.2, 356.4, 399.6
# VSS bumps: x = 12.612, 55.812, 99.012, 142.212, 185.412; y = 32.4, 75.6, 118.8, 162, 205.2, 248.4, 291.6, 334.8, 378, 421.2
[power]
sources.VDD = [
  ["M9", 8.412, 2.8],
  ["M9", 8.412, 6.8],
  ["M9", 8.412, 10.8],
  ["M9", 8.412, 14.8],
  ["M9", 8.412, 18.8],
  ["M9", 8.412, 46],
  ["M9", 8.412, 50],
  ["M9", 8.412, 54],
  ["M9", 8.412, 58],
  ["M9", 8.412, 62],
  ["M9", 8.412, 89.2],
  ["M9", 8.412, 93.2],
  ["M9", 8.412, 97.2],
  ["M9", 8.412, 101.2],
  ["M9", 8.412, 105.2],
  ["M9", 8.412, 132.4],
  ["M9", 8.412, 136.4],
  ["M9", 8.412, 140.4],
  ["M9", 8.412, 144.4],
  ["M9", 8.412, 148.4],
  ["M9", 8.412, 175.6],
  ["M9", 8.412, 179.6],
  ["M9", 8.412, 183.6],
  ["M9", 8.412, 187.6],
  ["M9", 8.412, 191.6],
  ["M9", 8.412, 218.8],
  ["M9", 8.412, 222.8],
  ["M9", 8.412, 226.8],
  ["M9", 8.412, 230.8],
  ["M9", 8.412, 234.8],
  ["M9", 8.412, 262],
  ["M9", 8.412, 266],
  ["M9", 8.412, 270],
  ["M9", 8.412, 274],
  ["M9", 8.412, 278],
  ["M9", 8.412, 305.2],
  ["M9", 8.412, 309.2],
  ["M9", 8.412, 313.2],
  ["M9", 8.412, 317.2],
  ["M9", 8.412, 321.2],
  ["M9", 8.412, 348.4],
  ["M9", 8.412, 352.4],
  ["M9", 8.412, 356.4],
  ["M9", 8.412, 360.4],
  ["M9", 8.412, 364.4],
  ["M9", 8.412, 391.6],
  ["M9", 8.412, 395.6],
  ["M9", 8.412, 399.6],
  ["M9", 8.412, 403.6],
  ["M9", 8.412, 407.6],
  ["M9", 51.612, 2.8],
  ["M9", 51.612, 6.8],
  ["M9", 51.612, 10.8],
  ["M9", 51.612, 14.8],
  ["M9", 51.612, 18.8],
  ["M9", 51.612, 46],
  ["M9", 51.612, 50],
  ["M9", 51.612, 54],
  ["M9", 51.612, 58],
  ["M9", 51.612, 62],
  ["M9", 51.612, 89.2],
  ["M9", 51.612, 93.2],
  ["M9", 51.612, 97.2],
  ["M9", 51.612, 101.2],
  ["M9", 51.612, 105.2],
  ["M9", 51.612, 132.4],
  ["M9", 51.612, 136.4],
  ["M9", 51.612, 140.4],
  ["M9", 51.612, 144.4],
  ["M9", 51.612, 148.4],
  ["M9", 51.612, 175.6],
  ["M9", 51.612, 179.6],
  ["M9", 51.612, 183.6],
  ["M9", 51.612, 187.6],
  ["M9", 51.612, 191.6],
  ["M9", 51.612, 218.8],
  ["M9", 51.612, 222.8],
  ["M9", 51.612, 226.8],
  ["M9", 51.612, 230.8],
  ["M9", 51.612, 234.8],
  ["M9", 51.612, 262],
  ["M9", 51.612, 266],
  ["M9", 51.612, 270],
  ["M9", 51.612, 274],
  ["M9", 51.612, 278],
  ["M9", 51.612, 305.2],
  ["M9", 51.612, 309.2],
  ["M9", 51.612, 313.2],
  ["M9", 51.612, 317.2],
  ["M9", 51.612, 321.2],
  ["M9", 51.612, 348.4],
  ["M9", 51.612, 352.4],
  ["M9", 51.612, 356.4],
  ["M9", 51.612, 360.4],
  ["M9", 51.612, 364.4],
  ["M9", 51.612, 391.6],
  ["M9", 51.612, 395.6],
  ["M9", 51.612, 399.6],
  ["M9", 51.612, 403.6],
  ["M9", 51.612, 407.6],
  ["M9", 94.812, 2.8],
  ["M9", 94.812, 6.8],
  ["M9", 94.812, 10.8],
  ["M9", 94.812, 14.8],
  ["M9", 94.812, 18.8],
  ["M9", 94.812, 46],
  ["M9", 94.812, 50],
  ["M9", 94.812, 54],
  ["M9", 94.812, 58],
  ["M9", 94.812, 62],
  ["M9", 94.812, 89.2],
  ["M9", 94.812, 93.2],
  ["M9", 94.812, 97.2],
  ["M9", 94.812, 101.2],
  ["M9", 94.812, 105.2],
  ["M9", 94.812, 132.4],
  ["M9", 94.812, 136.4],
  ["M9", 94.812, 140.4],
  ["M9", 94.812, 144.4],
  ["M9", 94.812, 148.4],
  ["M9", 94.812, 175.6],
  ["M9", 94.812, 179.6],
  ["M9", 94.812, 183.6],
  ["M9", 94.812, 187.6],
  ["M9", 94.812, 191.6],
  ["M9", 94.812, 218.8],
  ["M9", 94.812, 222.8],
  ["M9", 94.812, 226.8],
  ["M9", 94.812, 230.8],
  ["M9", 94.812, 234.8],
  ["M9", 94.812, 262],
  ["M9", 94.812, 266],
  ["M9", 94.812, 270],
  ["M9", 94.812, 274],
  ["M9", 94.812, 278],
  ["M9", 94.812, 305.2],
  ["M9", 94.812, 309.2],
  ["M9", 94.812, 313.2],
  ["M9", 94.812, 317.2],
  ["M9", 94.812, 321.2],
  ["M9", 94.812, 348.4],
  ["M9", 94.812, 352.4],
  ["M9", 94.812, 356.4],
  ["M9", 94.812, 360.4],
  ["M9", 94.812, 364.4],
  ["M9", 94.812, 391.6],
  ["M9", 94.812, 395.6],
  ["M9", 94.812, 399.6],
  ["M9", 94.812, 403.6],
  ["M9", 94.812, 407.6],
  ["M9", 138.012, 2.8],
  ["M9", 138.012, 6.8],
  ["M9", 138.012, 10.8],
  ["M9", 138.012, 14.8],
  ["M9", 138.012, 18.8],
  ["M9", 138.012, 46],
  ["M9", 138.012, 50],
  ["M9", 138.012, 54],
  ["M9", 138.012, 58],
  ["M9", 138.012, 62],
  ["M9", 138.012, 89.2],
  ["M9", 138.012, 93.2],
  ["M9", 138.012, 97.2],
  ["M9", 138.012, 101.2],
  ["M9", 138.012, 105.2],
  ["M9", 138.012, 132.4],
  ["M9", 138.012, 136.4],
  ["M9", 138.012, 140.4],
  ["M9", 138.012, 144.4],
  ["M9", 138.012, 148.4],
  ["M9", 138.012, 175.6],
  ["M9", 138.012, 179.6],
  ["M9", 138.012, 183.6],
  ["M9", 138.012, 187.6],
  ["M9", 138.012, 191.6],
  ["M9", 138.012, 218.8],
  ["M9", 138.012, 222.8],
  ["M9", 138.012, 226.8],
  ["M9", 138.012, 230.8],
  ["M9", 138.012, 234.8],
  ["M9", 138.012, 262],
  ["M9", 138.012, 266],
  ["M9", 138.012, 270],
  ["M9", 138.012, 274],
  ["M9", 138.012, 278],
  ["M9", 138.012, 305.2],
  ["M9", 138.012, 309.2],
  ["M9", 138.012, 313.2],
  ["M9", 138.012, 317.2],
  ["M9", 138.012, 321.2],
  ["M9", 138.012, 348.4],
  ["M9", 138.012, 352.4],
  ["M9", 138.012, 356.4],
  ["M9", 138.012, 360.4],
  ["M9", 138.012, 364.4],
  ["M9", 138.012, 391.6],
  ["M9", 138.012, 395.6],
  ["M9", 138.012, 399.6],
  ["M9", 138.012, 403.6],
  ["M9", 138.012, 407.6],
  ["M9", 181.212, 2.8],
  ["M9", 181.212, 6.8],
  ["M9", 181.212, 10.8],
  ["M9", 181.212, 14.8],
  ["M9", 181.212, 18.8],
  ["M9", 181.212, 46],
  ["M9", 181.212, 50],
  ["M9", 181.212, 54],
  ["M9", 181.212, 58],
  ["M9", 181.212, 62],
  ["M9", 181.212, 89.2],
  ["M9", 181.212, 93.2],
  ["M9", 181.212, 97.2],
  ["M9", 181.212, 101.2],
  ["M9", 181.212, 105.2],
  ["M9", 181.212, 132.4],
  ["M9", 181.212, 136.4],
  ["M9", 181.212, 140.4],
  ["M9", 181.212, 144.4],
  ["M9", 181.212, 148.4],
  ["M9", 181.212, 175.6],
  ["M9", 181.212, 179.6],
  ["M9", 181.212, 183.6],
  ["M9", 181.212, 187.6],
  ["M9", 181.212, 191.6],
  ["M9", 181.212, 218.8],
  ["M9", 181.212, 222.8],
  ["M9", 181.212, 226.8],
  ["M9", 181.212, 230.8],
  ["M9", 181.212, 234.8],
  ["M9", 181.212, 262],
  ["M9", 181.212, 266],
  ["M9", 181.212, 270],
  ["M9", 181.212, 274],
  ["M9", 181.212, 278],
  ["M9", 181.212, 305.2],
  ["M9", 181.212, 309.2],
  ["M9", 181.212, 313.2],
  ["M9", 181.212, 317.2],
  ["M9", 181.212, 321.2],
  ["M9", 181.212, 348.4],
  ["M9", 181.212, 352.4],
  ["M9", 181.212, 356.4],
  ["M9", 181.212, 360.4],
  ["M9", 181.212, 364.4],
  ["M9", 181.212, 391.6],
  ["M9", 181.212, 395.6],
  ["M9", 181.212, 399.6],
  ["M9", 181.212, 403.6],
  ["M9", 181.212, 407.6],
]
sources.VSS = [
  ["M9", 12.612, 24.4],
  ["M9", 12.612, 28.4],
  ["M9", 12.612, 32.4],
  ["M9", 12.612, 36.4],
  ["M9", 12.612, 40.4],
  ["M9", 12.612, 67.6],
  ["M9", 12.612, 71.6],
  ["M9", 12.612, 75.6],
  ["M9", 12.612, 79.6],
  ["M9", 12.612, 83.6],
  ["M9", 12.612, 110.8],
  ["M9", 12.612, 114.8],
  ["M9", 12.612, 118.8],
  ["M9", 12.612, 122.8],
  ["M9", 12.612, 126.8],
  ["M9", 12.612, 154],
  ["M9", 12.612, 158],
  ["M9", 12.612, 162],
  ["M9", 12.612, 166],
  ["M9", 12.612, 170],
  ["M9", 12.612, 197.2],
  ["M9", 12.612, 201.2],
  ["M9", 12.612, 205.2],
  ["M9", 12.612, 209.2],
  ["M9", 12.612, 213.2],
  ["M9", 12.612, 240.4],
  ["M9", 12.612, 244.4],
  ["M9", 12.612, 248.4],
  ["M9", 12.612, 252.4],
  ["M9", 12.612, 256.4],
  ["M9", 12.612, 283.6],
  ["M9", 12.612, 287.6],
  ["M9", 12.612, 291.6],
  ["M9", 12.612, 295.6],
  ["M9", 12.612, 299.6],
  ["M9", 12.612, 326.8],
  ["M9", 12.612, 330.8],
  ["M9", 12.612, 334.8],
  ["M9", 12.612, 338.8],
  ["M9", 12.612, 342.8],
  ["M9", 12.612, 370],
  ["M9", 12.612, 374],
  ["M9", 12.612, 378],
  ["M9", 12.612, 382],
  ["M9", 12.612, 386],
  ["M9", 12.612, 413.2],
  ["M9", 12.612, 417.2],
  ["M9", 12.612, 421.2],
  ["M9", 12.612, 425.2],
  ["M9", 55.812, 24.4],
  ["M9", 55.812, 28.4],
  ["M9", 55.812, 32.4],
  ["M9", 55.812, 36.4],
  ["M9", 55.812, 40.4],
  ["M9", 55.812, 67.6],
  ["M9", 55.812, 71.6],
  ["M9", 55.812, 75.6],
  ["M9", 55.812, 79.6],
  ["M9", 55.812, 83.6],
  ["M9", 55.812, 110.8],
  ["M9", 55.812, 114.8],
  ["M9", 55.812, 118.8],
  ["M9", 55.812, 122.8],
  ["M9", 55.812, 126.8],
  ["M9", 55.812, 154],
  ["M9", 55.812, 158],
  ["M9", 55.812, 162],
  ["M9", 55.812, 166],
  ["M9", 55.812, 170],
  ["M9", 55.812, 197.2],
  ["M9", 55.812, 201.2],
  ["M9", 55.812, 205.2],
  ["M9", 55.812, 209.2],
  ["M9", 55.812, 213.2],
  ["M9", 55.812, 240.4],
  ["M9", 55.812, 244.4],
  ["M9", 55.812, 248.4],
  ["M9", 55.812, 252.4],
  ["M9", 55.812, 256.4],
  ["M9", 55.812, 283.6],
  ["M9", 55.812, 287.6],
  ["M9", 55.812, 291.6],
  ["M9", 55.812, 295.6],
  ["M9", 55.812, 299.6],
  ["M9", 55.812, 326.8],
  ["M9", 55.812, 330.8],
  ["M9", 55.812, 334.8],
  ["M9", 55.812, 338.8],
  ["M9", 55.812, 342.8],
  ["M9", 55.812, 370],
  ["M9", 55.812, 374],
  ["M9", 55.812, 378],
  ["M9", 55.812, 382],
  ["M9", 55.812, 386],
  ["M9", 55.812, 413.2],
  ["M9", 55.812, 417.2],
  ["M9", 55.812, 421.2],
  ["M9", 55.812, 425.2],
  ["M9", 99.012, 24.4],
  ["M9", 99.012, 28.4],
  ["M9", 99.012, 32.4],
  ["M9", 99.012, 36.4],
  ["M9", 99.012, 40.4],
  ["M9", 99.012, 67.6],
  ["M9", 99.012, 71.6],
  ["M9", 99.012, 75.6],
  ["M9", 99.012, 79.6],
  ["M9", 99.012, 83.6],
  ["M9", 99.012, 110.8],
  ["M9", 99.012, 114.8],
  ["M9", 99.012, 118.8],
  ["M9", 99.012, 122.8],
  ["M9", 99.012, 126.8],
  ["M9", 99.012, 154],
  ["M9", 99.012, 158],
  ["M9", 99.012, 162],
  ["M9", 99.012, 166],
  ["M9", 99.012, 170],
  ["M9", 99.012, 197.2],
  ["M9", 99.012, 201.2],
  ["M9", 99.012, 205.2],
  ["M9", 99.012, 209.2],
  ["M9", 99.012, 213.2],
  ["M9", 99.012, 240.4],
  ["M9", 99.012, 244.4],
  ["M9", 99.012, 248.4],
  ["M9", 99.012, 252.4],
  ["M9", 99.012, 256.4],
  ["M9", 99.012, 283.6],
  ["M9", 99.012, 287.6],
  ["M9", 99.012, 291.6],
  ["M9", 99.012, 295.6],
  ["M9", 99.012, 299.6],
  ["M9", 99.012, 326.8],
  ["M9", 99.012, 330.8],
  ["M9", 99.012, 334.8],
  ["M9", 99.012, 338.8],
  ["M9", 99.012, 342.8],
  ["M9", 99.012, 370],
  ["M9", 99.012, 374],
  ["M9", 99.012, 378],
  ["M9", 99.012, 382],
  ["M9", 99.012, 386],
  ["M9", 99.012, 413.2],
  ["M9", 99.012, 417.2],
  ["M9", 99.012, 421.2],
  ["M9", 99.012, 425.2],
  ["M9", 142.212, 24.4],
  ["M9", 142.212, 28.4],
  ["M9", 142.212, 32.4],
  ["M9", 142.212, 36.4],
  ["M9", 142.212, 40.4],
  ["M9", 142.212, 67.6],
  ["M9", 142.212, 71.6],
  ["M9", 142.212, 75.6],
  ["M9", 142.212, 79.6],
  ["M9", 142.212, 83.6],
  ["M9", 142.212, 110.8],
  ["M9", 142.212, 114.8],
  ["M9", 142.212, 118.8],
  ["M9", 142.212, 122.8],
  ["M9", 142.212, 126.8],
  ["M9", 142.212, 154],
  ["M9", 142.212, 158],
  ["M9", 142.212, 162],
  ["M9", 142.212, 166],
  ["M9", 142.212, 170],
  ["M9", 142.212, 197.2],
  ["M9", 142.212, 201.2],
  ["M9", 142.212, 205.2],
  ["M9", 142.212, 209.2],
  ["M9", 142.212, 213.2],
  ["M9", 142.212, 240.4],
  ["M9", 142.212, 244.4],
  ["M9", 142.212, 248.4],
  ["M9", 142.212, 252.4],
  ["M9", 142.212, 256.4],
  ["M9", 142.212, 283.6],
  ["M9", 142.212, 287.6],
  ["M9", 142.212, 291.6],
  ["M9", 142.212, 295.6],
  ["M9", 142.212, 299.6],
  ["M9", 142.212, 326.8],
  ["M9", 142.212, 330.8],
  ["M9", 142.212, 334.8],
  ["M9", 142.212, 338.8],
  ["M9", 142.212, 342.8],
  ["M9", 142.212, 370],
  ["M9", 142.212, 374],
  ["M9", 142.212, 378],
  ["M9", 142.212, 382],
  ["M9", 142.212, 386],
  ["M9", 142.212, 413.2],
  ["M9", 142.212, 417.2],
  ["M9", 142.212, 421.2],
  ["M9", 142.212, 425.2],
  ["M9", 185.412, 24.4],
  ["M9", 185.412, 28.4],
  ["M9", 185.412, 32.4],
  ["M9", 185.412, 36.4],
  ["M9", 185.412, 40.4],
  ["M9", 185.412, 67.6],
  ["M9", 185.412, 71.6],
  ["M9", 185.412, 75.6],
  ["M9", 185.412, 79.6],
  ["M9", 185.412, 83.6],
  ["M9", 185.412, 110.8],
  ["M9", 185.412, 114.8],
  ["M9", 185.412, 118.8],
  ["M9", 185.412, 122.8],
  ["M9", 185.412, 126.8],
  ["M9", 185.412, 154],
  ["M9", 185.412, 158],
  ["M9", 185.412, 162],
  ["M9", 185.412, 166],
  ["M9", 185.412, 170],
  ["M9", 185.412, 197.2],
  ["M9", 185.412, 201.2],
  ["M9", 185.412, 205.2],
  ["M9", 185.412, 209.2],
  ["M9", 185.412, 213.2],
  ["M9", 185.412, 240.4],
  ["M9", 185.412, 244.4],
  ["M9", 185.412, 248.4],
  ["M9", 185.412, 252.4],
  ["M9", 185.412, 256.4],
  ["M9", 185.412, 283.6],
  ["M9", 185.412, 287.6],
  ["M9", 185.412, 291.6],
  ["M9", 185.412, 295.6],
  ["M9", 185.412, 299.6],
  ["M9", 185.412, 326.8],
  ["M9", 185.412, 330.8],
  ["M9", 185.412, 334.8],
  ["M9", 185.412, 338.8],
  ["M9", 185.412, 342.8],
  ["M9", 185.412, 370],
  ["M9", 185.412, 374],
  ["M9", 185.412, 378],
  ["M9", 185.412, 382],
  ["M9", 185.412, 386],
  ["M9", 185.412, 413.2],
  ["M9", 185.412, 417.2],
  ["M9", 185.412, 421.2],
  ["M9", 185.412, 425.2],
]
