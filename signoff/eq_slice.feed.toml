# Supply feed points under the chip's bumps, written by scripts/feed_points.tcl
# from the routed database. Do not edit: run `make feed-points` again.

[power]
sources.VDD = [
  ["M9", 29.650, 13.600],
  ["M9", 29.650, 15.600],
  ["M9", 29.650, 17.600],
  ["M9", 29.650, 19.600],
  ["M9", 29.650, 21.600],
  ["M9", 29.650, 23.600],
  ["M9", 29.650, 25.600],
  ["M9", 29.650, 27.600],
  ["M9", 29.650, 29.600],
  ["M9", 72.850, 13.600],
  ["M9", 72.850, 15.600],
  ["M9", 72.850, 17.600],
  ["M9", 72.850, 19.600],
  ["M9", 72.850, 21.600],
  ["M9", 72.850, 23.600],
  ["M9", 72.850, 25.600],
  ["M9", 72.850, 27.600],
  ["M9", 72.850, 29.600],
  ["M9", 116.050, 13.600],
  ["M9", 116.050, 15.600],
  ["M9", 116.050, 17.600],
  ["M9", 116.050, 19.600],
  ["M9", 116.050, 21.600],
  ["M9", 116.050, 23.600],
  ["M9", 116.050, 25.600],
  ["M9", 116.050, 27.600],
  ["M9", 116.050, 29.600],
  ["M9", 8.050, 35.200],
  ["M9", 8.050, 37.200],
  ["M9", 8.050, 39.200],
  ["M9", 8.050, 41.200],
  ["M9", 8.050, 43.200],
  ["M9", 8.050, 45.200],
  ["M9", 8.050, 47.200],
  ["M9", 8.050, 49.200],
  ["M9", 8.050, 51.200],
  ["M9", 51.250, 35.200],
  ["M9", 51.250, 37.200],
  ["M9", 51.250, 39.200],
  ["M9", 51.250, 41.200],
  ["M9", 51.250, 43.200],
  ["M9", 51.250, 45.200],
  ["M9", 51.250, 47.200],
  ["M9", 51.250, 49.200],
  ["M9", 51.250, 51.200],
  ["M9", 94.450, 35.200],
  ["M9", 94.450, 37.200],
  ["M9", 94.450, 39.200],
  ["M9", 94.450, 41.200],
  ["M9", 94.450, 43.200],
  ["M9", 94.450, 45.200],
  ["M9", 94.450, 47.200],
  ["M9", 94.450, 49.200],
  ["M9", 94.450, 51.200],
  ["M9", 29.650, 56.800],
  ["M9", 29.650, 58.800],
  ["M9", 29.650, 60.800],
  ["M9", 29.650, 62.800],
  ["M9", 29.650, 64.800],
  ["M9", 29.650, 66.800],
  ["M9", 29.650, 68.800],
  ["M9", 29.650, 70.800],
  ["M9", 29.650, 72.800],
  ["M9", 72.850, 56.800],
  ["M9", 72.850, 58.800],
  ["M9", 72.850, 60.800],
  ["M9", 72.850, 62.800],
  ["M9", 72.850, 64.800],
  ["M9", 72.850, 66.800],
  ["M9", 72.850, 68.800],
  ["M9", 72.850, 70.800],
  ["M9", 72.850, 72.800],
  ["M9", 116.050, 56.800],
  ["M9", 116.050, 58.800],
  ["M9", 116.050, 60.800],
  ["M9", 116.050, 62.800],
  ["M9", 116.050, 64.800],
  ["M9", 116.050, 66.800],
  ["M9", 116.050, 68.800],
  ["M9", 116.050, 70.800],
  ["M9", 116.050, 72.800],
  ["M9", 8.050, 78.400],
  ["M9", 8.050, 80.400],
  ["M9", 8.050, 82.400],
  ["M9", 8.050, 84.400],
  ["M9", 8.050, 86.400],
  ["M9", 8.050, 88.400],
  ["M9", 8.050, 90.400],
  ["M9", 8.050, 92.400],
  ["M9", 8.050, 94.400],
  ["M9", 51.250, 78.400],
  ["M9", 51.250, 80.400],
  ["M9", 51.250, 82.400],
  ["M9", 51.250, 84.400],
  ["M9", 51.250, 86.400],
  ["M9", 51.250, 88.400],
  ["M9", 51.250, 90.400],
  ["M9", 51.250, 92.400],
  ["M9", 51.250, 94.400],
  ["M9", 94.450, 78.400],
  ["M9", 94.450, 80.400],
  ["M9", 94.450, 82.400],
  ["M9", 94.450, 84.400],
  ["M9", 94.450, 86.400],
  ["M9", 94.450, 88.400],
  ["M9", 94.450, 90.400],
  ["M9", 94.450, 92.400],
  ["M9", 94.450, 94.400]
]
sources.VSS = [
  ["M9", 4.450, 13.600],
  ["M9", 4.450, 15.600],
  ["M9", 4.450, 17.600],
  ["M9", 4.450, 19.600],
  ["M9", 4.450, 21.600],
  ["M9", 4.450, 23.600],
  ["M9", 4.450, 25.600],
  ["M9", 4.450, 27.600],
  ["M9", 4.450, 29.600],
  ["M9", 15.250, 13.600],
  ["M9", 15.250, 15.600],
  ["M9", 15.250, 17.600],
  ["M9", 15.250, 19.600],
  ["M9", 15.250, 21.600],
  ["M9", 15.250, 23.600],
  ["M9", 15.250, 25.600],
  ["M9", 15.250, 27.600],
  ["M9", 15.250, 29.600],
  ["M9", 47.650, 13.600],
  ["M9", 47.650, 15.600],
  ["M9", 47.650, 17.600],
  ["M9", 47.650, 19.600],
  ["M9", 47.650, 21.600],
  ["M9", 47.650, 23.600],
  ["M9", 47.650, 25.600],
  ["M9", 47.650, 27.600],
  ["M9", 47.650, 29.600],
  ["M9", 58.450, 13.600],
  ["M9", 58.450, 15.600],
  ["M9", 58.450, 17.600],
  ["M9", 58.450, 19.600],
  ["M9", 58.450, 21.600],
  ["M9", 58.450, 23.600],
  ["M9", 58.450, 25.600],
  ["M9", 58.450, 27.600],
  ["M9", 58.450, 29.600],
  ["M9", 90.850, 13.600],
  ["M9", 90.850, 15.600],
  ["M9", 90.850, 17.600],
  ["M9", 90.850, 19.600],
  ["M9", 90.850, 21.600],
  ["M9", 90.850, 23.600],
  ["M9", 90.850, 25.600],
  ["M9", 90.850, 27.600],
  ["M9", 90.850, 29.600],
  ["M9", 101.650, 13.600],
  ["M9", 101.650, 15.600],
  ["M9", 101.650, 17.600],
  ["M9", 101.650, 19.600],
  ["M9", 101.650, 21.600],
  ["M9", 101.650, 23.600],
  ["M9", 101.650, 25.600],
  ["M9", 101.650, 27.600],
  ["M9", 101.650, 29.600],
  ["M9", 26.050, 35.200],
  ["M9", 26.050, 37.200],
  ["M9", 26.050, 39.200],
  ["M9", 26.050, 41.200],
  ["M9", 26.050, 43.200],
  ["M9", 26.050, 45.200],
  ["M9", 26.050, 47.200],
  ["M9", 26.050, 49.200],
  ["M9", 26.050, 51.200],
  ["M9", 36.850, 35.200],
  ["M9", 36.850, 37.200],
  ["M9", 36.850, 39.200],
  ["M9", 36.850, 41.200],
  ["M9", 36.850, 43.200],
  ["M9", 36.850, 45.200],
  ["M9", 36.850, 47.200],
  ["M9", 36.850, 49.200],
  ["M9", 36.850, 51.200],
  ["M9", 69.250, 35.200],
  ["M9", 69.250, 37.200],
  ["M9", 69.250, 39.200],
  ["M9", 69.250, 41.200],
  ["M9", 69.250, 43.200],
  ["M9", 69.250, 45.200],
  ["M9", 69.250, 47.200],
  ["M9", 69.250, 49.200],
  ["M9", 69.250, 51.200],
  ["M9", 80.050, 35.200],
  ["M9", 80.050, 37.200],
  ["M9", 80.050, 39.200],
  ["M9", 80.050, 41.200],
  ["M9", 80.050, 43.200],
  ["M9", 80.050, 45.200],
  ["M9", 80.050, 47.200],
  ["M9", 80.050, 49.200],
  ["M9", 80.050, 51.200],
  ["M9", 112.450, 35.200],
  ["M9", 112.450, 37.200],
  ["M9", 112.450, 39.200],
  ["M9", 112.450, 41.200],
  ["M9", 112.450, 43.200],
  ["M9", 112.450, 45.200],
  ["M9", 112.450, 47.200],
  ["M9", 112.450, 49.200],
  ["M9", 112.450, 51.200],
  ["M9", 123.250, 35.200],
  ["M9", 123.250, 37.200],
  ["M9", 123.250, 39.200],
  ["M9", 123.250, 41.200],
  ["M9", 123.250, 43.200],
  ["M9", 123.250, 45.200],
  ["M9", 123.250, 47.200],
  ["M9", 123.250, 49.200],
  ["M9", 123.250, 51.200],
  ["M9", 4.450, 56.800],
  ["M9", 4.450, 58.800],
  ["M9", 4.450, 60.800],
  ["M9", 4.450, 62.800],
  ["M9", 4.450, 64.800],
  ["M9", 4.450, 66.800],
  ["M9", 4.450, 68.800],
  ["M9", 4.450, 70.800],
  ["M9", 4.450, 72.800],
  ["M9", 15.250, 56.800],
  ["M9", 15.250, 58.800],
  ["M9", 15.250, 60.800],
  ["M9", 15.250, 62.800],
  ["M9", 15.250, 64.800],
  ["M9", 15.250, 66.800],
  ["M9", 15.250, 68.800],
  ["M9", 15.250, 70.800],
  ["M9", 15.250, 72.800],
  ["M9", 47.650, 56.800],
  ["M9", 47.650, 58.800],
  ["M9", 47.650, 60.800],
  ["M9", 47.650, 62.800],
  ["M9", 47.650, 64.800],
  ["M9", 47.650, 66.800],
  ["M9", 47.650, 68.800],
  ["M9", 47.650, 70.800],
  ["M9", 47.650, 72.800],
  ["M9", 58.450, 56.800],
  ["M9", 58.450, 58.800],
  ["M9", 58.450, 60.800],
  ["M9", 58.450, 62.800],
  ["M9", 58.450, 64.800],
  ["M9", 58.450, 66.800],
  ["M9", 58.450, 68.800],
  ["M9", 58.450, 70.800],
  ["M9", 58.450, 72.800],
  ["M9", 90.850, 56.800],
  ["M9", 90.850, 58.800],
  ["M9", 90.850, 60.800],
  ["M9", 90.850, 62.800],
  ["M9", 90.850, 64.800],
  ["M9", 90.850, 66.800],
  ["M9", 90.850, 68.800],
  ["M9", 90.850, 70.800],
  ["M9", 90.850, 72.800],
  ["M9", 101.650, 56.800],
  ["M9", 101.650, 58.800],
  ["M9", 101.650, 60.800],
  ["M9", 101.650, 62.800],
  ["M9", 101.650, 64.800],
  ["M9", 101.650, 66.800],
  ["M9", 101.650, 68.800],
  ["M9", 101.650, 70.800],
  ["M9", 101.650, 72.800],
  ["M9", 26.050, 78.400],
  ["M9", 26.050, 80.400],
  ["M9", 26.050, 82.400],
  ["M9", 26.050, 84.400],
  ["M9", 26.050, 86.400],
  ["M9", 26.050, 88.400],
  ["M9", 26.050, 90.400],
  ["M9", 26.050, 92.400],
  ["M9", 26.050, 94.400],
  ["M9", 36.850, 78.400],
  ["M9", 36.850, 80.400],
  ["M9", 36.850, 82.400],
  ["M9", 36.850, 84.400],
  ["M9", 36.850, 86.400],
  ["M9", 36.850, 88.400],
  ["M9", 36.850, 90.400],
  ["M9", 36.850, 92.400],
  ["M9", 36.850, 94.400],
  ["M9", 69.250, 78.400],
  ["M9", 69.250, 80.400],
  ["M9", 69.250, 82.400],
  ["M9", 69.250, 84.400],
  ["M9", 69.250, 86.400],
  ["M9", 69.250, 88.400],
  ["M9", 69.250, 90.400],
  ["M9", 69.250, 92.400],
  ["M9", 69.250, 94.400],
  ["M9", 80.050, 78.400],
  ["M9", 80.050, 80.400],
  ["M9", 80.050, 82.400],
  ["M9", 80.050, 84.400],
  ["M9", 80.050, 86.400],
  ["M9", 80.050, 88.400],
  ["M9", 80.050, 90.400],
  ["M9", 80.050, 92.400],
  ["M9", 80.050, 94.400],
  ["M9", 112.450, 78.400],
  ["M9", 112.450, 80.400],
  ["M9", 112.450, 82.400],
  ["M9", 112.450, 84.400],
  ["M9", 112.450, 86.400],
  ["M9", 112.450, 88.400],
  ["M9", 112.450, 90.400],
  ["M9", 112.450, 92.400],
  ["M9", 112.450, 94.400],
  ["M9", 123.250, 78.400],
  ["M9", 123.250, 80.400],
  ["M9", 123.250, 82.400],
  ["M9", 123.250, 84.400],
  ["M9", 123.250, 86.400],
  ["M9", 123.250, 88.400],
  ["M9", 123.250, 90.400],
  ["M9", 123.250, 92.400],
  ["M9", 123.250, 94.400]
]
