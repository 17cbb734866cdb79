# Supply feed points under the chip's bumps, written by scripts/feed_points.tcl
# from the routed database. Do not edit: run `make feed-points` again.

[power]
sources.VDD = [
  ["M9", 32.350, 13.600],
  ["M9", 32.350, 15.600],
  ["M9", 32.350, 17.600],
  ["M9", 32.350, 19.600],
  ["M9", 32.350, 21.600],
  ["M9", 32.350, 23.600],
  ["M9", 32.350, 25.600],
  ["M9", 32.350, 27.600],
  ["M9", 32.350, 29.600],
  ["M9", 75.550, 13.600],
  ["M9", 75.550, 15.600],
  ["M9", 75.550, 17.600],
  ["M9", 75.550, 19.600],
  ["M9", 75.550, 21.600],
  ["M9", 75.550, 23.600],
  ["M9", 75.550, 25.600],
  ["M9", 75.550, 27.600],
  ["M9", 75.550, 29.600],
  ["M9", 118.750, 13.600],
  ["M9", 118.750, 15.600],
  ["M9", 118.750, 17.600],
  ["M9", 118.750, 19.600],
  ["M9", 118.750, 21.600],
  ["M9", 118.750, 23.600],
  ["M9", 118.750, 25.600],
  ["M9", 118.750, 27.600],
  ["M9", 118.750, 29.600],
  ["M9", 10.750, 35.200],
  ["M9", 10.750, 37.200],
  ["M9", 10.750, 39.200],
  ["M9", 10.750, 41.200],
  ["M9", 10.750, 43.200],
  ["M9", 10.750, 45.200],
  ["M9", 10.750, 47.200],
  ["M9", 10.750, 49.200],
  ["M9", 10.750, 51.200],
  ["M9", 53.950, 35.200],
  ["M9", 53.950, 37.200],
  ["M9", 53.950, 39.200],
  ["M9", 53.950, 41.200],
  ["M9", 53.950, 43.200],
  ["M9", 53.950, 45.200],
  ["M9", 53.950, 47.200],
  ["M9", 53.950, 49.200],
  ["M9", 53.950, 51.200],
  ["M9", 97.150, 35.200],
  ["M9", 97.150, 37.200],
  ["M9", 97.150, 39.200],
  ["M9", 97.150, 41.200],
  ["M9", 97.150, 43.200],
  ["M9", 97.150, 45.200],
  ["M9", 97.150, 47.200],
  ["M9", 97.150, 49.200],
  ["M9", 97.150, 51.200],
  ["M9", 32.350, 56.800],
  ["M9", 32.350, 58.800],
  ["M9", 32.350, 60.800],
  ["M9", 32.350, 62.800],
  ["M9", 32.350, 64.800],
  ["M9", 32.350, 66.800],
  ["M9", 32.350, 68.800],
  ["M9", 32.350, 70.800],
  ["M9", 32.350, 72.800],
  ["M9", 75.550, 56.800],
  ["M9", 75.550, 58.800],
  ["M9", 75.550, 60.800],
  ["M9", 75.550, 62.800],
  ["M9", 75.550, 64.800],
  ["M9", 75.550, 66.800],
  ["M9", 75.550, 68.800],
  ["M9", 75.550, 70.800],
  ["M9", 75.550, 72.800],
  ["M9", 118.750, 56.800],
  ["M9", 118.750, 58.800],
  ["M9", 118.750, 60.800],
  ["M9", 118.750, 62.800],
  ["M9", 118.750, 64.800],
  ["M9", 118.750, 66.800],
  ["M9", 118.750, 68.800],
  ["M9", 118.750, 70.800],
  ["M9", 118.750, 72.800],
  ["M9", 10.750, 78.400],
  ["M9", 10.750, 80.400],
  ["M9", 10.750, 82.400],
  ["M9", 10.750, 84.400],
  ["M9", 10.750, 86.400],
  ["M9", 10.750, 88.400],
  ["M9", 10.750, 90.400],
  ["M9", 10.750, 92.400],
  ["M9", 10.750, 94.400],
  ["M9", 53.950, 78.400],
  ["M9", 53.950, 80.400],
  ["M9", 53.950, 82.400],
  ["M9", 53.950, 84.400],
  ["M9", 53.950, 86.400],
  ["M9", 53.950, 88.400],
  ["M9", 53.950, 90.400],
  ["M9", 53.950, 92.400],
  ["M9", 53.950, 94.400],
  ["M9", 97.150, 78.400],
  ["M9", 97.150, 80.400],
  ["M9", 97.150, 82.400],
  ["M9", 97.150, 84.400],
  ["M9", 97.150, 86.400],
  ["M9", 97.150, 88.400],
  ["M9", 97.150, 90.400],
  ["M9", 97.150, 92.400],
  ["M9", 97.150, 94.400]
]
sources.VSS = [
  ["M9", 7.150, 13.600],
  ["M9", 7.150, 15.600],
  ["M9", 7.150, 17.600],
  ["M9", 7.150, 19.600],
  ["M9", 7.150, 21.600],
  ["M9", 7.150, 23.600],
  ["M9", 7.150, 25.600],
  ["M9", 7.150, 27.600],
  ["M9", 7.150, 29.600],
  ["M9", 17.950, 13.600],
  ["M9", 17.950, 15.600],
  ["M9", 17.950, 17.600],
  ["M9", 17.950, 19.600],
  ["M9", 17.950, 21.600],
  ["M9", 17.950, 23.600],
  ["M9", 17.950, 25.600],
  ["M9", 17.950, 27.600],
  ["M9", 17.950, 29.600],
  ["M9", 50.350, 13.600],
  ["M9", 50.350, 15.600],
  ["M9", 50.350, 17.600],
  ["M9", 50.350, 19.600],
  ["M9", 50.350, 21.600],
  ["M9", 50.350, 23.600],
  ["M9", 50.350, 25.600],
  ["M9", 50.350, 27.600],
  ["M9", 50.350, 29.600],
  ["M9", 61.150, 13.600],
  ["M9", 61.150, 15.600],
  ["M9", 61.150, 17.600],
  ["M9", 61.150, 19.600],
  ["M9", 61.150, 21.600],
  ["M9", 61.150, 23.600],
  ["M9", 61.150, 25.600],
  ["M9", 61.150, 27.600],
  ["M9", 61.150, 29.600],
  ["M9", 93.550, 13.600],
  ["M9", 93.550, 15.600],
  ["M9", 93.550, 17.600],
  ["M9", 93.550, 19.600],
  ["M9", 93.550, 21.600],
  ["M9", 93.550, 23.600],
  ["M9", 93.550, 25.600],
  ["M9", 93.550, 27.600],
  ["M9", 93.550, 29.600],
  ["M9", 104.350, 13.600],
  ["M9", 104.350, 15.600],
  ["M9", 104.350, 17.600],
  ["M9", 104.350, 19.600],
  ["M9", 104.350, 21.600],
  ["M9", 104.350, 23.600],
  ["M9", 104.350, 25.600],
  ["M9", 104.350, 27.600],
  ["M9", 104.350, 29.600],
  ["M9", 28.750, 35.200],
  ["M9", 28.750, 37.200],
  ["M9", 28.750, 39.200],
  ["M9", 28.750, 41.200],
  ["M9", 28.750, 43.200],
  ["M9", 28.750, 45.200],
  ["M9", 28.750, 47.200],
  ["M9", 28.750, 49.200],
  ["M9", 28.750, 51.200],
  ["M9", 39.550, 35.200],
  ["M9", 39.550, 37.200],
  ["M9", 39.550, 39.200],
  ["M9", 39.550, 41.200],
  ["M9", 39.550, 43.200],
  ["M9", 39.550, 45.200],
  ["M9", 39.550, 47.200],
  ["M9", 39.550, 49.200],
  ["M9", 39.550, 51.200],
  ["M9", 71.950, 35.200],
  ["M9", 71.950, 37.200],
  ["M9", 71.950, 39.200],
  ["M9", 71.950, 41.200],
  ["M9", 71.950, 43.200],
  ["M9", 71.950, 45.200],
  ["M9", 71.950, 47.200],
  ["M9", 71.950, 49.200],
  ["M9", 71.950, 51.200],
  ["M9", 82.750, 35.200],
  ["M9", 82.750, 37.200],
  ["M9", 82.750, 39.200],
  ["M9", 82.750, 41.200],
  ["M9", 82.750, 43.200],
  ["M9", 82.750, 45.200],
  ["M9", 82.750, 47.200],
  ["M9", 82.750, 49.200],
  ["M9", 82.750, 51.200],
  ["M9", 115.150, 35.200],
  ["M9", 115.150, 37.200],
  ["M9", 115.150, 39.200],
  ["M9", 115.150, 41.200],
  ["M9", 115.150, 43.200],
  ["M9", 115.150, 45.200],
  ["M9", 115.150, 47.200],
  ["M9", 115.150, 49.200],
  ["M9", 115.150, 51.200],
  ["M9", 125.950, 35.200],
  ["M9", 125.950, 37.200],
  ["M9", 125.950, 39.200],
  ["M9", 125.950, 41.200],
  ["M9", 125.950, 43.200],
  ["M9", 125.950, 45.200],
  ["M9", 125.950, 47.200],
  ["M9", 125.950, 49.200],
  ["M9", 125.950, 51.200],
  ["M9", 7.150, 56.800],
  ["M9", 7.150, 58.800],
  ["M9", 7.150, 60.800],
  ["M9", 7.150, 62.800],
  ["M9", 7.150, 64.800],
  ["M9", 7.150, 66.800],
  ["M9", 7.150, 68.800],
  ["M9", 7.150, 70.800],
  ["M9", 7.150, 72.800],
  ["M9", 17.950, 56.800],
  ["M9", 17.950, 58.800],
  ["M9", 17.950, 60.800],
  ["M9", 17.950, 62.800],
  ["M9", 17.950, 64.800],
  ["M9", 17.950, 66.800],
  ["M9", 17.950, 68.800],
  ["M9", 17.950, 70.800],
  ["M9", 17.950, 72.800],
  ["M9", 50.350, 56.800],
  ["M9", 50.350, 58.800],
  ["M9", 50.350, 60.800],
  ["M9", 50.350, 62.800],
  ["M9", 50.350, 64.800],
  ["M9", 50.350, 66.800],
  ["M9", 50.350, 68.800],
  ["M9", 50.350, 70.800],
  ["M9", 50.350, 72.800],
  ["M9", 61.150, 56.800],
  ["M9", 61.150, 58.800],
  ["M9", 61.150, 60.800],
  ["M9", 61.150, 62.800],
  ["M9", 61.150, 64.800],
  ["M9", 61.150, 66.800],
  ["M9", 61.150, 68.800],
  ["M9", 61.150, 70.800],
  ["M9", 61.150, 72.800],
  ["M9", 93.550, 56.800],
  ["M9", 93.550, 58.800],
  ["M9", 93.550, 60.800],
  ["M9", 93.550, 62.800],
  ["M9", 93.550, 64.800],
  ["M9", 93.550, 66.800],
  ["M9", 93.550, 68.800],
  ["M9", 93.550, 70.800],
  ["M9", 93.550, 72.800],
  ["M9", 104.350, 56.800],
  ["M9", 104.350, 58.800],
  ["M9", 104.350, 60.800],
  ["M9", 104.350, 62.800],
  ["M9", 104.350, 64.800],
  ["M9", 104.350, 66.800],
  ["M9", 104.350, 68.800],
  ["M9", 104.350, 70.800],
  ["M9", 104.350, 72.800],
  ["M9", 28.750, 78.400],
  ["M9", 28.750, 80.400],
  ["M9", 28.750, 82.400],
  ["M9", 28.750, 84.400],
  ["M9", 28.750, 86.400],
  ["M9", 28.750, 88.400],
  ["M9", 28.750, 90.400],
  ["M9", 28.750, 92.400],
  ["M9", 28.750, 94.400],
  ["M9", 39.550, 78.400],
  ["M9", 39.550, 80.400],
  ["M9", 39.550, 82.400],
  ["M9", 39.550, 84.400],
  ["M9", 39.550, 86.400],
  ["M9", 39.550, 88.400],
  ["M9", 39.550, 90.400],
  ["M9", 39.550, 92.400],
  ["M9", 39.550, 94.400],
  ["M9", 71.950, 78.400],
  ["M9", 71.950, 80.400],
  ["M9", 71.950, 82.400],
  ["M9", 71.950, 84.400],
  ["M9", 71.950, 86.400],
  ["M9", 71.950, 88.400],
  ["M9", 71.950, 90.400],
  ["M9", 71.950, 92.400],
  ["M9", 71.950, 94.400],
  ["M9", 82.750, 78.400],
  ["M9", 82.750, 80.400],
  ["M9", 82.750, 82.400],
  ["M9", 82.750, 84.400],
  ["M9", 82.750, 86.400],
  ["M9", 82.750, 88.400],
  ["M9", 82.750, 90.400],
  ["M9", 82.750, 92.400],
  ["M9", 82.750, 94.400],
  ["M9", 115.150, 78.400],
  ["M9", 115.150, 80.400],
  ["M9", 115.150, 82.400],
  ["M9", 115.150, 84.400],
  ["M9", 115.150, 86.400],
  ["M9", 115.150, 88.400],
  ["M9", 115.150, 90.400],
  ["M9", 115.150, 92.400],
  ["M9", 115.150, 94.400],
  ["M9", 125.950, 78.400],
  ["M9", 125.950, 80.400],
  ["M9", 125.950, 82.400],
  ["M9", 125.950, 84.400],
  ["M9", 125.950, 86.400],
  ["M9", 125.950, 88.400],
  ["M9", 125.950, 90.400],
  ["M9", 125.950, 92.400],
  ["M9", 125.950, 94.400]
]
