# ----------------------------------------------------------------------
# bumps.toml : bump feed points, written by scripts/bump_sources
# ----------------------------------------------------------------------

[power]
sources.VDD = [
    ["M9", 20.112, 18.000],
    ["M9", 20.112, 20.000],
    ["M9", 20.112, 22.000],
    ["M9", 20.112, 24.000],
    ["M9", 20.112, 26.000],
    ["M9", 20.112, 28.000],
    ["M9", 20.112, 30.000],
    ["M9", 20.112, 32.000],
    ["M9", 25.744, 18.000],
    ["M9", 25.744, 20.000],
    ["M9", 25.744, 22.000],
    ["M9", 25.744, 24.000],
    ["M9", 25.744, 26.000],
    ["M9", 25.744, 28.000],
    ["M9", 25.744, 30.000],
    ["M9", 25.744, 32.000],
    ["M9", 31.376, 18.000],
    ["M9", 31.376, 20.000],
    ["M9", 31.376, 22.000],
    ["M9", 31.376, 24.000],
    ["M9", 31.376, 26.000],
    ["M9", 31.376, 28.000],
    ["M9", 31.376, 30.000],
    ["M9", 31.376, 32.000],
    ["M9", 20.112, 68.000],
    ["M9", 20.112, 70.000],
    ["M9", 20.112, 72.000],
    ["M9", 20.112, 74.000],
    ["M9", 20.112, 76.000],
    ["M9", 20.112, 78.000],
    ["M9", 20.112, 80.000],
    ["M9", 20.112, 82.000],
    ["M9", 25.744, 68.000],
    ["M9", 25.744, 70.000],
    ["M9", 25.744, 72.000],
    ["M9", 25.744, 74.000],
    ["M9", 25.744, 76.000],
    ["M9", 25.744, 78.000],
    ["M9", 25.744, 80.000],
    ["M9", 25.744, 82.000],
    ["M9", 31.376, 68.000],
    ["M9", 31.376, 70.000],
    ["M9", 31.376, 72.000],
    ["M9", 31.376, 74.000],
    ["M9", 31.376, 76.000],
    ["M9", 31.376, 78.000],
    ["M9", 31.376, 80.000],
    ["M9", 31.376, 82.000],
    ["M9", 70.800, 18.000],
    ["M9", 70.800, 20.000],
    ["M9", 70.800, 22.000],
    ["M9", 70.800, 24.000],
    ["M9", 70.800, 26.000],
    ["M9", 70.800, 28.000],
    ["M9", 70.800, 30.000],
    ["M9", 70.800, 32.000],
    ["M9", 76.432, 18.000],
    ["M9", 76.432, 20.000],
    ["M9", 76.432, 22.000],
    ["M9", 76.432, 24.000],
    ["M9", 76.432, 26.000],
    ["M9", 76.432, 28.000],
    ["M9", 76.432, 30.000],
    ["M9", 76.432, 32.000],
    ["M9", 82.064, 18.000],
    ["M9", 82.064, 20.000],
    ["M9", 82.064, 22.000],
    ["M9", 82.064, 24.000],
    ["M9", 82.064, 26.000],
    ["M9", 82.064, 28.000],
    ["M9", 82.064, 30.000],
    ["M9", 82.064, 32.000],
    ["M9", 70.800, 68.000],
    ["M9", 70.800, 70.000],
    ["M9", 70.800, 72.000],
    ["M9", 70.800, 74.000],
    ["M9", 70.800, 76.000],
    ["M9", 70.800, 78.000],
    ["M9", 70.800, 80.000],
    ["M9", 70.800, 82.000],
    ["M9", 76.432, 68.000],
    ["M9", 76.432, 70.000],
    ["M9", 76.432, 72.000],
    ["M9", 76.432, 74.000],
    ["M9", 76.432, 76.000],
    ["M9", 76.432, 78.000],
    ["M9", 76.432, 80.000],
    ["M9", 76.432, 82.000],
    ["M9", 82.064, 68.000],
    ["M9", 82.064, 70.000],
    ["M9", 82.064, 72.000],
    ["M9", 82.064, 74.000],
    ["M9", 82.064, 76.000],
    ["M9", 82.064, 78.000],
    ["M9", 82.064, 80.000],
    ["M9", 82.064, 82.000],
    ["M9", 121.488, 18.000],
    ["M9", 121.488, 20.000],
    ["M9", 121.488, 22.000],
    ["M9", 121.488, 24.000],
    ["M9", 121.488, 26.000],
    ["M9", 121.488, 28.000],
    ["M9", 121.488, 30.000],
    ["M9", 121.488, 32.000],
    ["M9", 127.120, 18.000],
    ["M9", 127.120, 20.000],
    ["M9", 127.120, 22.000],
    ["M9", 127.120, 24.000],
    ["M9", 127.120, 26.000],
    ["M9", 127.120, 28.000],
    ["M9", 127.120, 30.000],
    ["M9", 127.120, 32.000],
    ["M9", 132.752, 18.000],
    ["M9", 132.752, 20.000],
    ["M9", 132.752, 22.000],
    ["M9", 132.752, 24.000],
    ["M9", 132.752, 26.000],
    ["M9", 132.752, 28.000],
    ["M9", 132.752, 30.000],
    ["M9", 132.752, 32.000],
    ["M9", 121.488, 68.000],
    ["M9", 121.488, 70.000],
    ["M9", 121.488, 72.000],
    ["M9", 121.488, 74.000],
    ["M9", 121.488, 76.000],
    ["M9", 121.488, 78.000],
    ["M9", 121.488, 80.000],
    ["M9", 121.488, 82.000],
    ["M9", 127.120, 68.000],
    ["M9", 127.120, 70.000],
    ["M9", 127.120, 72.000],
    ["M9", 127.120, 74.000],
    ["M9", 127.120, 76.000],
    ["M9", 127.120, 78.000],
    ["M9", 127.120, 80.000],
    ["M9", 127.120, 82.000],
    ["M9", 132.752, 68.000],
    ["M9", 132.752, 70.000],
    ["M9", 132.752, 72.000],
    ["M9", 132.752, 74.000],
    ["M9", 132.752, 76.000],
    ["M9", 132.752, 78.000],
    ["M9", 132.752, 80.000],
    ["M9", 132.752, 82.000],
    ["M9", 172.176, 18.000],
    ["M9", 172.176, 20.000],
    ["M9", 172.176, 22.000],
    ["M9", 172.176, 24.000],
    ["M9", 172.176, 26.000],
    ["M9", 172.176, 28.000],
    ["M9", 172.176, 30.000],
    ["M9", 172.176, 32.000],
    ["M9", 177.808, 18.000],
    ["M9", 177.808, 20.000],
    ["M9", 177.808, 22.000],
    ["M9", 177.808, 24.000],
    ["M9", 177.808, 26.000],
    ["M9", 177.808, 28.000],
    ["M9", 177.808, 30.000],
    ["M9", 177.808, 32.000],
    ["M9", 172.176, 68.000],
    ["M9", 172.176, 70.000],
    ["M9", 172.176, 72.000],
    ["M9", 172.176, 74.000],
    ["M9", 172.176, 76.000],
    ["M9", 172.176, 78.000],
    ["M9", 172.176, 80.000],
    ["M9", 172.176, 82.000],
    ["M9", 177.808, 68.000],
    ["M9", 177.808, 70.000],
    ["M9", 177.808, 72.000],
    ["M9", 177.808, 74.000],
    ["M9", 177.808, 76.000],
    ["M9", 177.808, 78.000],
    ["M9", 177.808, 80.000],
    ["M9", 177.808, 82.000],
]
sources.VSS = [
    ["M9", 45.456, 43.000],
    ["M9", 45.456, 45.000],
    ["M9", 45.456, 47.000],
    ["M9", 45.456, 49.000],
    ["M9", 45.456, 51.000],
    ["M9", 45.456, 53.000],
    ["M9", 45.456, 55.000],
    ["M9", 45.456, 57.000],
    ["M9", 51.088, 43.000],
    ["M9", 51.088, 45.000],
    ["M9", 51.088, 47.000],
    ["M9", 51.088, 49.000],
    ["M9", 51.088, 51.000],
    ["M9", 51.088, 53.000],
    ["M9", 51.088, 55.000],
    ["M9", 51.088, 57.000],
    ["M9", 56.720, 43.000],
    ["M9", 56.720, 45.000],
    ["M9", 56.720, 47.000],
    ["M9", 56.720, 49.000],
    ["M9", 56.720, 51.000],
    ["M9", 56.720, 53.000],
    ["M9", 56.720, 55.000],
    ["M9", 56.720, 57.000],
    ["M9", 45.456, 93.000],
    ["M9", 45.456, 95.000],
    ["M9", 45.456, 97.000],
    ["M9", 45.456, 99.000],
    ["M9", 45.456, 101.000],
    ["M9", 45.456, 103.000],
    ["M9", 45.456, 105.000],
    ["M9", 45.456, 107.000],
    ["M9", 51.088, 93.000],
    ["M9", 51.088, 95.000],
    ["M9", 51.088, 97.000],
    ["M9", 51.088, 99.000],
    ["M9", 51.088, 101.000],
    ["M9", 51.088, 103.000],
    ["M9", 51.088, 105.000],
    ["M9", 51.088, 107.000],
    ["M9", 56.720, 93.000],
    ["M9", 56.720, 95.000],
    ["M9", 56.720, 97.000],
    ["M9", 56.720, 99.000],
    ["M9", 56.720, 101.000],
    ["M9", 56.720, 103.000],
    ["M9", 56.720, 105.000],
    ["M9", 56.720, 107.000],
    ["M9", 96.144, 43.000],
    ["M9", 96.144, 45.000],
    ["M9", 96.144, 47.000],
    ["M9", 96.144, 49.000],
    ["M9", 96.144, 51.000],
    ["M9", 96.144, 53.000],
    ["M9", 96.144, 55.000],
    ["M9", 96.144, 57.000],
    ["M9", 101.776, 43.000],
    ["M9", 101.776, 45.000],
    ["M9", 101.776, 47.000],
    ["M9", 101.776, 49.000],
    ["M9", 101.776, 51.000],
    ["M9", 101.776, 53.000],
    ["M9", 101.776, 55.000],
    ["M9", 101.776, 57.000],
    ["M9", 107.408, 43.000],
    ["M9", 107.408, 45.000],
    ["M9", 107.408, 47.000],
    ["M9", 107.408, 49.000],
    ["M9", 107.408, 51.000],
    ["M9", 107.408, 53.000],
    ["M9", 107.408, 55.000],
    ["M9", 107.408, 57.000],
    ["M9", 96.144, 93.000],
    ["M9", 96.144, 95.000],
    ["M9", 96.144, 97.000],
    ["M9", 96.144, 99.000],
    ["M9", 96.144, 101.000],
    ["M9", 96.144, 103.000],
    ["M9", 96.144, 105.000],
    ["M9", 96.144, 107.000],
    ["M9", 101.776, 93.000],
    ["M9", 101.776, 95.000],
    ["M9", 101.776, 97.000],
    ["M9", 101.776, 99.000],
    ["M9", 101.776, 101.000],
    ["M9", 101.776, 103.000],
    ["M9", 101.776, 105.000],
    ["M9", 101.776, 107.000],
    ["M9", 107.408, 93.000],
    ["M9", 107.408, 95.000],
    ["M9", 107.408, 97.000],
    ["M9", 107.408, 99.000],
    ["M9", 107.408, 101.000],
    ["M9", 107.408, 103.000],
    ["M9", 107.408, 105.000],
    ["M9", 107.408, 107.000],
    ["M9", 146.832, 43.000],
    ["M9", 146.832, 45.000],
    ["M9", 146.832, 47.000],
    ["M9", 146.832, 49.000],
    ["M9", 146.832, 51.000],
    ["M9", 146.832, 53.000],
    ["M9", 146.832, 55.000],
    ["M9", 146.832, 57.000],
    ["M9", 152.464, 43.000],
    ["M9", 152.464, 45.000],
    ["M9", 152.464, 47.000],
    ["M9", 152.464, 49.000],
    ["M9", 152.464, 51.000],
    ["M9", 152.464, 53.000],
    ["M9", 152.464, 55.000],
    ["M9", 152.464, 57.000],
    ["M9", 146.832, 93.000],
    ["M9", 146.832, 95.000],
    ["M9", 146.832, 97.000],
    ["M9", 146.832, 99.000],
    ["M9", 146.832, 101.000],
    ["M9", 146.832, 103.000],
    ["M9", 146.832, 105.000],
    ["M9", 146.832, 107.000],
    ["M9", 152.464, 93.000],
    ["M9", 152.464, 95.000],
    ["M9", 152.464, 97.000],
    ["M9", 152.464, 99.000],
    ["M9", 152.464, 101.000],
    ["M9", 152.464, 103.000],
    ["M9", 152.464, 105.000],
    ["M9", 152.464, 107.000],
    ["M9", 197.520, 43.000],
    ["M9", 197.520, 45.000],
    ["M9", 197.520, 47.000],
    ["M9", 197.520, 49.000],
    ["M9", 197.520, 51.000],
    ["M9", 197.520, 53.000],
    ["M9", 197.520, 55.000],
    ["M9", 197.520, 57.000],
    ["M9", 203.152, 43.000],
    ["M9", 203.152, 45.000],
    ["M9", 203.152, 47.000],
    ["M9", 203.152, 49.000],
    ["M9", 203.152, 51.000],
    ["M9", 203.152, 53.000],
    ["M9", 203.152, 55.000],
    ["M9", 203.152, 57.000],
    ["M9", 197.520, 93.000],
    ["M9", 197.520, 95.000],
    ["M9", 197.520, 97.000],
    ["M9", 197.520, 99.000],
    ["M9", 197.520, 101.000],
    ["M9", 197.520, 103.000],
    ["M9", 197.520, 105.000],
    ["M9", 197.520, 107.000],
    ["M9", 203.152, 93.000],
    ["M9", 203.152, 95.000],
    ["M9", 203.152, 97.000],
    ["M9", 203.152, 99.000],
    ["M9", 203.152, 101.000],
    ["M9", 203.152, 103.000],
    ["M9", 203.152, 105.000],
    ["M9", 203.152, 107.000],
]
