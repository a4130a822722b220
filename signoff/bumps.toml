# Feed points under the top-level bumps, written by scripts/bump_sources.py.
# Die 318.06 x 161.19 um, 9 VDD and 9 VSS bumps at 50 um,
# points 3.2 um apart on every own-net M9 strap under each 16 um pad.
[power]
sources.VDD = [
  ["M9", 20.313, 18.6],
  ["M9", 20.313, 21.8],
  ["M9", 20.313, 25],
  ["M9", 20.313, 28.2],
  ["M9", 20.313, 31.4],
  ["M9", 26.563, 18.6],
  ["M9", 26.563, 21.8],
  ["M9", 26.563, 25],
  ["M9", 26.563, 28.2],
  ["M9", 26.563, 31.4],
  ["M9", 20.313, 118.6],
  ["M9", 20.313, 121.8],
  ["M9", 20.313, 125],
  ["M9", 20.313, 128.2],
  ["M9", 20.313, 131.4],
  ["M9", 26.563, 118.6],
  ["M9", 26.563, 121.8],
  ["M9", 26.563, 125],
  ["M9", 26.563, 128.2],
  ["M9", 26.563, 131.4],
  ["M9", 70.313, 68.6],
  ["M9", 70.313, 71.8],
  ["M9", 70.313, 75],
  ["M9", 70.313, 78.2],
  ["M9", 70.313, 81.4],
  ["M9", 76.563, 68.6],
  ["M9", 76.563, 71.8],
  ["M9", 76.563, 75],
  ["M9", 76.563, 78.2],
  ["M9", 76.563, 81.4],
  ["M9", 120.313, 18.6],
  ["M9", 120.313, 21.8],
  ["M9", 120.313, 25],
  ["M9", 120.313, 28.2],
  ["M9", 120.313, 31.4],
  ["M9", 126.563, 18.6],
  ["M9", 126.563, 21.8],
  ["M9", 126.563, 25],
  ["M9", 126.563, 28.2],
  ["M9", 126.563, 31.4],
  ["M9", 120.313, 118.6],
  ["M9", 120.313, 121.8],
  ["M9", 120.313, 125],
  ["M9", 120.313, 128.2],
  ["M9", 120.313, 131.4],
  ["M9", 126.563, 118.6],
  ["M9", 126.563, 121.8],
  ["M9", 126.563, 125],
  ["M9", 126.563, 128.2],
  ["M9", 126.563, 131.4],
  ["M9", 170.313, 68.6],
  ["M9", 170.313, 71.8],
  ["M9", 170.313, 75],
  ["M9", 170.313, 78.2],
  ["M9", 170.313, 81.4],
  ["M9", 176.563, 68.6],
  ["M9", 176.563, 71.8],
  ["M9", 176.563, 75],
  ["M9", 176.563, 78.2],
  ["M9", 176.563, 81.4],
  ["M9", 220.313, 18.6],
  ["M9", 220.313, 21.8],
  ["M9", 220.313, 25],
  ["M9", 220.313, 28.2],
  ["M9", 220.313, 31.4],
  ["M9", 226.563, 18.6],
  ["M9", 226.563, 21.8],
  ["M9", 226.563, 25],
  ["M9", 226.563, 28.2],
  ["M9", 226.563, 31.4],
  ["M9", 220.313, 118.6],
  ["M9", 220.313, 121.8],
  ["M9", 220.313, 125],
  ["M9", 220.313, 128.2],
  ["M9", 220.313, 131.4],
  ["M9", 226.563, 118.6],
  ["M9", 226.563, 121.8],
  ["M9", 226.563, 125],
  ["M9", 226.563, 128.2],
  ["M9", 226.563, 131.4],
  ["M9", 270.313, 68.6],
  ["M9", 270.313, 71.8],
  ["M9", 270.313, 75],
  ["M9", 270.313, 78.2],
  ["M9", 270.313, 81.4],
  ["M9", 276.563, 68.6],
  ["M9", 276.563, 71.8],
  ["M9", 276.563, 75],
  ["M9", 276.563, 78.2],
  ["M9", 276.563, 81.4],
]
sources.VSS = [
  ["M9", 23.438, 68.6],
  ["M9", 23.438, 71.8],
  ["M9", 23.438, 75],
  ["M9", 23.438, 78.2],
  ["M9", 23.438, 81.4],
  ["M9", 29.688, 68.6],
  ["M9", 29.688, 71.8],
  ["M9", 29.688, 75],
  ["M9", 29.688, 78.2],
  ["M9", 29.688, 81.4],
  ["M9", 73.438, 18.6],
  ["M9", 73.438, 21.8],
  ["M9", 73.438, 25],
  ["M9", 73.438, 28.2],
  ["M9", 73.438, 31.4],
  ["M9", 79.688, 18.6],
  ["M9", 79.688, 21.8],
  ["M9", 79.688, 25],
  ["M9", 79.688, 28.2],
  ["M9", 79.688, 31.4],
  ["M9", 73.438, 118.6],
  ["M9", 73.438, 121.8],
  ["M9", 73.438, 125],
  ["M9", 73.438, 128.2],
  ["M9", 73.438, 131.4],
  ["M9", 79.688, 118.6],
  ["M9", 79.688, 121.8],
  ["M9", 79.688, 125],
  ["M9", 79.688, 128.2],
  ["M9", 79.688, 131.4],
  ["M9", 123.438, 68.6],
  ["M9", 123.438, 71.8],
  ["M9", 123.438, 75],
  ["M9", 123.438, 78.2],
  ["M9", 123.438, 81.4],
  ["M9", 129.688, 68.6],
  ["M9", 129.688, 71.8],
  ["M9", 129.688, 75],
  ["M9", 129.688, 78.2],
  ["M9", 129.688, 81.4],
  ["M9", 173.438, 18.6],
  ["M9", 173.438, 21.8],
  ["M9", 173.438, 25],
  ["M9", 173.438, 28.2],
  ["M9", 173.438, 31.4],
  ["M9", 179.688, 18.6],
  ["M9", 179.688, 21.8],
  ["M9", 179.688, 25],
  ["M9", 179.688, 28.2],
  ["M9", 179.688, 31.4],
  ["M9", 173.438, 118.6],
  ["M9", 173.438, 121.8],
  ["M9", 173.438, 125],
  ["M9", 173.438, 128.2],
  ["M9", 173.438, 131.4],
  ["M9", 179.688, 118.6],
  ["M9", 179.688, 121.8],
  ["M9", 179.688, 125],
  ["M9", 179.688, 128.2],
  ["M9", 179.688, 131.4],
  ["M9", 223.438, 68.6],
  ["M9", 223.438, 71.8],
  ["M9", 223.438, 75],
  ["M9", 223.438, 78.2],
  ["M9", 223.438, 81.4],
  ["M9", 229.688, 68.6],
  ["M9", 229.688, 71.8],
  ["M9", 229.688, 75],
  ["M9", 229.688, 78.2],
  ["M9", 229.688, 81.4],
  ["M9", 273.438, 18.6],
  ["M9", 273.438, 21.8],
  ["M9", 273.438, 25],
  ["M9", 273.438, 28.2],
  ["M9", 273.438, 31.4],
  ["M9", 279.688, 18.6],
  ["M9", 279.688, 21.8],
  ["M9", 279.688, 25],
  ["M9", 279.688, 28.2],
  ["M9", 279.688, 31.4],
  ["M9", 273.438, 118.6],
  ["M9", 273.438, 121.8],
  ["M9", 273.438, 125],
  ["M9", 273.438, 128.2],
  ["M9", 273.438, 131.4],
  ["M9", 279.688, 118.6],
  ["M9", 279.688, 121.8],
  ["M9", 279.688, 125],
  ["M9", 279.688, 128.2],
  ["M9", 279.688, 131.4],
]
