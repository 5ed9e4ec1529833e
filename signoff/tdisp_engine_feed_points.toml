# The chip's feed points on the M9 straps, for the drop runs of both grades
# (signoff/tdisp_engine_feeds.toml, signoff/tdisp_engine_1ghz_feeds.toml)

# Seven feeds on each M9 strap centre line (VDD at x = 7.02 + 6.48k um, VSS
# at 3.78 + 6.48k um), 19.44 um apart from y = 6.48 um
[power]
sources.VDD = [
  ["M9", 7.02, 6.48], ["M9", 7.02, 25.92], ["M9", 7.02, 45.36], ["M9", 7.02, 64.80], ["M9", 7.02, 84.24], ["M9", 7.02, 103.68], ["M9", 7.02, 123.12],
  ["M9", 13.50, 6.48], ["M9", 13.50, 25.92], ["M9", 13.50, 45.36], ["M9", 13.50, 64.80], ["M9", 13.50, 84.24], ["M9", 13.50, 103.68], ["M9", 13.50, 123.12],
  ["M9", 19.98, 6.48], ["M9", 19.98, 25.92], ["M9", 19.98, 45.36], ["M9", 19.98, 64.80], ["M9", 19.98, 84.24], ["M9", 19.98, 103.68], ["M9", 19.98, 123.12],
  ["M9", 26.46, 6.48], ["M9", 26.46, 25.92], ["M9", 26.46, 45.36], ["M9", 26.46, 64.80], ["M9", 26.46, 84.24], ["M9", 26.46, 103.68], ["M9", 26.46, 123.12],
  ["M9", 32.94, 6.48], ["M9", 32.94, 25.92], ["M9", 32.94, 45.36], ["M9", 32.94, 64.80], ["M9", 32.94, 84.24], ["M9", 32.94, 103.68], ["M9", 32.94, 123.12],
  ["M9", 39.42, 6.48], ["M9", 39.42, 25.92], ["M9", 39.42, 45.36], ["M9", 39.42, 64.80], ["M9", 39.42, 84.24], ["M9", 39.42, 103.68], ["M9", 39.42, 123.12],
  ["M9", 45.90, 6.48], ["M9", 45.90, 25.92], ["M9", 45.90, 45.36], ["M9", 45.90, 64.80], ["M9", 45.90, 84.24], ["M9", 45.90, 103.68], ["M9", 45.90, 123.12],
  ["M9", 52.38, 6.48], ["M9", 52.38, 25.92], ["M9", 52.38, 45.36], ["M9", 52.38, 64.80], ["M9", 52.38, 84.24], ["M9", 52.38, 103.68], ["M9", 52.38, 123.12],
  ["M9", 58.86, 6.48], ["M9", 58.86, 25.92], ["M9", 58.86, 45.36], ["M9", 58.86, 64.80], ["M9", 58.86, 84.24], ["M9", 58.86, 103.68], ["M9", 58.86, 123.12],
  ["M9", 65.34, 6.48], ["M9", 65.34, 25.92], ["M9", 65.34, 45.36], ["M9", 65.34, 64.80], ["M9", 65.34, 84.24], ["M9", 65.34, 103.68], ["M9", 65.34, 123.12],
  ["M9", 71.82, 6.48], ["M9", 71.82, 25.92], ["M9", 71.82, 45.36], ["M9", 71.82, 64.80], ["M9", 71.82, 84.24], ["M9", 71.82, 103.68], ["M9", 71.82, 123.12],
  ["M9", 78.30, 6.48], ["M9", 78.30, 25.92], ["M9", 78.30, 45.36], ["M9", 78.30, 64.80], ["M9", 78.30, 84.24], ["M9", 78.30, 103.68], ["M9", 78.30, 123.12],
  ["M9", 84.78, 6.48], ["M9", 84.78, 25.92], ["M9", 84.78, 45.36], ["M9", 84.78, 64.80], ["M9", 84.78, 84.24], ["M9", 84.78, 103.68], ["M9", 84.78, 123.12],
  ["M9", 91.26, 6.48], ["M9", 91.26, 25.92], ["M9", 91.26, 45.36], ["M9", 91.26, 64.80], ["M9", 91.26, 84.24], ["M9", 91.26, 103.68], ["M9", 91.26, 123.12],
  ["M9", 97.74, 6.48], ["M9", 97.74, 25.92], ["M9", 97.74, 45.36], ["M9", 97.74, 64.80], ["M9", 97.74, 84.24], ["M9", 97.74, 103.68], ["M9", 97.74, 123.12],
  ["M9", 104.22, 6.48], ["M9", 104.22, 25.92], ["M9", 104.22, 45.36], ["M9", 104.22, 64.80], ["M9", 104.22, 84.24], ["M9", 104.22, 103.68], ["M9", 104.22, 123.12],
  ["M9", 110.70, 6.48], ["M9", 110.70, 25.92], ["M9", 110.70, 45.36], ["M9", 110.70, 64.80], ["M9", 110.70, 84.24], ["M9", 110.70, 103.68], ["M9", 110.70, 123.12],
  ["M9", 117.18, 6.48], ["M9", 117.18, 25.92], ["M9", 117.18, 45.36], ["M9", 117.18, 64.80], ["M9", 117.18, 84.24], ["M9", 117.18, 103.68], ["M9", 117.18, 123.12],
  ["M9", 123.66, 6.48], ["M9", 123.66, 25.92], ["M9", 123.66, 45.36], ["M9", 123.66, 64.80], ["M9", 123.66, 84.24], ["M9", 123.66, 103.68], ["M9", 123.66, 123.12],
  ["M9", 130.14, 6.48], ["M9", 130.14, 25.92], ["M9", 130.14, 45.36], ["M9", 130.14, 64.80], ["M9", 130.14, 84.24], ["M9", 130.14, 103.68], ["M9", 130.14, 123.12],
  ["M9", 136.62, 6.48], ["M9", 136.62, 25.92], ["M9", 136.62, 45.36], ["M9", 136.62, 64.80], ["M9", 136.62, 84.24], ["M9", 136.62, 103.68], ["M9", 136.62, 123.12],
  ["M9", 143.10, 6.48], ["M9", 143.10, 25.92], ["M9", 143.10, 45.36], ["M9", 143.10, 64.80], ["M9", 143.10, 84.24], ["M9", 143.10, 103.68], ["M9", 143.10, 123.12],
  ["M9", 149.58, 6.48], ["M9", 149.58, 25.92], ["M9", 149.58, 45.36], ["M9", 149.58, 64.80], ["M9", 149.58, 84.24], ["M9", 149.58, 103.68], ["M9", 149.58, 123.12],
  ["M9", 156.06, 6.48], ["M9", 156.06, 25.92], ["M9", 156.06, 45.36], ["M9", 156.06, 64.80], ["M9", 156.06, 84.24], ["M9", 156.06, 103.68], ["M9", 156.06, 123.12],
  ["M9", 162.54, 6.48], ["M9", 162.54, 25.92], ["M9", 162.54, 45.36], ["M9", 162.54, 64.80], ["M9", 162.54, 84.24], ["M9", 162.54, 103.68], ["M9", 162.54, 123.12],
  ["M9", 169.02, 6.48], ["M9", 169.02, 25.92], ["M9", 169.02, 45.36], ["M9", 169.02, 64.80], ["M9", 169.02, 84.24], ["M9", 169.02, 103.68], ["M9", 169.02, 123.12],
  ["M9", 175.50, 6.48], ["M9", 175.50, 25.92], ["M9", 175.50, 45.36], ["M9", 175.50, 64.80], ["M9", 175.50, 84.24], ["M9", 175.50, 103.68], ["M9", 175.50, 123.12],
]
sources.VSS = [
  ["M9", 3.78, 6.48], ["M9", 3.78, 25.92], ["M9", 3.78, 45.36], ["M9", 3.78, 64.80], ["M9", 3.78, 84.24], ["M9", 3.78, 103.68], ["M9", 3.78, 123.12],
  ["M9", 10.26, 6.48], ["M9", 10.26, 25.92], ["M9", 10.26, 45.36], ["M9", 10.26, 64.80], ["M9", 10.26, 84.24], ["M9", 10.26, 103.68], ["M9", 10.26, 123.12],
  ["M9", 16.74, 6.48], ["M9", 16.74, 25.92], ["M9", 16.74, 45.36], ["M9", 16.74, 64.80], ["M9", 16.74, 84.24], ["M9", 16.74, 103.68], ["M9", 16.74, 123.12],
  ["M9", 23.22, 6.48], ["M9", 23.22, 25.92], ["M9", 23.22, 45.36], ["M9", 23.22, 64.80], ["M9", 23.22, 84.24], ["M9", 23.22, 103.68], ["M9", 23.22, 123.12],
  ["M9", 29.70, 6.48], ["M9", 29.70, 25.92], ["M9", 29.70, 45.36], ["M9", 29.70, 64.80], ["M9", 29.70, 84.24], ["M9", 29.70, 103.68], ["M9", 29.70, 123.12],
  ["M9", 36.18, 6.48], ["M9", 36.18, 25.92], ["M9", 36.18, 45.36], ["M9", 36.18, 64.80], ["M9", 36.18, 84.24], ["M9", 36.18, 103.68], ["M9", 36.18, 123.12],
  ["M9", 42.66, 6.48], ["M9", 42.66, 25.92], ["M9", 42.66, 45.36], ["M9", 42.66, 64.80], ["M9", 42.66, 84.24], ["M9", 42.66, 103.68], ["M9", 42.66, 123.12],
  ["M9", 49.14, 6.48], ["M9", 49.14, 25.92], ["M9", 49.14, 45.36], ["M9", 49.14, 64.80], ["M9", 49.14, 84.24], ["M9", 49.14, 103.68], ["M9", 49.14, 123.12],
  ["M9", 55.62, 6.48], ["M9", 55.62, 25.92], ["M9", 55.62, 45.36], ["M9", 55.62, 64.80], ["M9", 55.62, 84.24], ["M9", 55.62, 103.68], ["M9", 55.62, 123.12],
  ["M9", 62.10, 6.48], ["M9", 62.10, 25.92], ["M9", 62.10, 45.36], ["M9", 62.10, 64.80], ["M9", 62.10, 84.24], ["M9", 62.10, 103.68], ["M9", 62.10, 123.12],
  ["M9", 68.58, 6.48], ["M9", 68.58, 25.92], ["M9", 68.58, 45.36], ["M9", 68.58, 64.80], ["M9", 68.58, 84.24], ["M9", 68.58, 103.68], ["M9", 68.58, 123.12],
  ["M9", 75.06, 6.48], ["M9", 75.06, 25.92], ["M9", 75.06, 45.36], ["M9", 75.06, 64.80], ["M9", 75.06, 84.24], ["M9", 75.06, 103.68], ["M9", 75.06, 123.12],
  ["M9", 81.54, 6.48], ["M9", 81.54, 25.92], ["M9", 81.54, 45.36], ["M9", 81.54, 64.80], ["M9", 81.54, 84.24], ["M9", 81.54, 103.68], ["M9", 81.54, 123.12],
  ["M9", 88.02, 6.48], ["M9", 88.02, 25.92], ["M9", 88.02, 45.36], ["M9", 88.02, 64.80], ["M9", 88.02, 84.24], ["M9", 88.02, 103.68], ["M9", 88.02, 123.12],
  ["M9", 94.50, 6.48], ["M9", 94.50, 25.92], ["M9", 94.50, 45.36], ["M9", 94.50, 64.80], ["M9", 94.50, 84.24], ["M9", 94.50, 103.68], ["M9", 94.50, 123.12],
  ["M9", 100.98, 6.48], ["M9", 100.98, 25.92], ["M9", 100.98, 45.36], ["M9", 100.98, 64.80], ["M9", 100.98, 84.24], ["M9", 100.98, 103.68], ["M9", 100.98, 123.12],
  ["M9", 107.46, 6.48], ["M9", 107.46, 25.92], ["M9", 107.46, 45.36], ["M9", 107.46, 64.80], ["M9", 107.46, 84.24], ["M9", 107.46, 103.68], ["M9", 107.46, 123.12],
  ["M9", 113.94, 6.48], ["M9", 113.94, 25.92], ["M9", 113.94, 45.36], ["M9", 113.94, 64.80], ["M9", 113.94, 84.24], ["M9", 113.94, 103.68], ["M9", 113.94, 123.12],
  ["M9", 120.42, 6.48], ["M9", 120.42, 25.92], ["M9", 120.42, 45.36], ["M9", 120.42, 64.80], ["M9", 120.42, 84.24], ["M9", 120.42, 103.68], ["M9", 120.42, 123.12],
  ["M9", 126.90, 6.48], ["M9", 126.90, 25.92], ["M9", 126.90, 45.36], ["M9", 126.90, 64.80], ["M9", 126.90, 84.24], ["M9", 126.90, 103.68], ["M9", 126.90, 123.12],
  ["M9", 133.38, 6.48], ["M9", 133.38, 25.92], ["M9", 133.38, 45.36], ["M9", 133.38, 64.80], ["M9", 133.38, 84.24], ["M9", 133.38, 103.68], ["M9", 133.38, 123.12],
  ["M9", 139.86, 6.48], ["M9", 139.86, 25.92], ["M9", 139.86, 45.36], ["M9", 139.86, 64.80], ["M9", 139.86, 84.24], ["M9", 139.86, 103.68], ["M9", 139.86, 123.12],
  ["M9", 146.34, 6.48], ["M9", 146.34, 25.92], ["M9", 146.34, 45.36], ["M9", 146.34, 64.80], ["M9", 146.34, 84.24], ["M9", 146.34, 103.68], ["M9", 146.34, 123.12],
  ["M9", 152.82, 6.48], ["M9", 152.82, 25.92], ["M9", 152.82, 45.36], ["M9", 152.82, 64.80], ["M9", 152.82, 84.24], ["M9", 152.82, 103.68], ["M9", 152.82, 123.12],
  ["M9", 159.30, 6.48], ["M9", 159.30, 25.92], ["M9", 159.30, 45.36], ["M9", 159.30, 64.80], ["M9", 159.30, 84.24], ["M9", 159.30, 103.68], ["M9", 159.30, 123.12],
  ["M9", 165.78, 6.48], ["M9", 165.78, 25.92], ["M9", 165.78, 45.36], ["M9", 165.78, 64.80], ["M9", 165.78, 84.24], ["M9", 165.78, 103.68], ["M9", 165.78, 123.12],
  ["M9", 172.26, 6.48], ["M9", 172.26, 25.92], ["M9", 172.26, 45.36], ["M9", 172.26, 64.80], ["M9", 172.26, 84.24], ["M9", 172.26, 103.68], ["M9", 172.26, 123.12],
]
