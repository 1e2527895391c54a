# ============================================================================
# power_sources.toml -- bump feed points, written by scripts/power_sources.py
# ============================================================================

# Each point is a bump on its rail's 50 um grid, moved across the M9 straps
# to the nearest strap of that rail
[power.sources]
VDD = [["M9", 19.360, 25.000], ["M9", 79.360, 25.000], ["M9", 127.360, 25.000], ["M9", 175.360, 25.000], ["M9", 223.360, 25.000], ["M9", 271.360, 25.000], ["M9", 319.360, 25.000], ["M9", 19.360, 75.000], ["M9", 79.360, 75.000], ["M9", 127.360, 75.000], ["M9", 175.360, 75.000], ["M9", 223.360, 75.000], ["M9", 271.360, 75.000], ["M9", 319.360, 75.000], ["M9", 19.360, 125.000], ["M9", 79.360, 125.000], ["M9", 127.360, 125.000], ["M9", 175.360, 125.000], ["M9", 223.360, 125.000], ["M9", 271.360, 125.000], ["M9", 319.360, 125.000], ["M9", 19.360, 175.000], ["M9", 79.360, 175.000], ["M9", 127.360, 175.000], ["M9", 175.360, 175.000], ["M9", 19.360, 225.000], ["M9", 79.360, 225.000], ["M9", 127.360, 225.000], ["M9", 175.360, 225.000]]
VSS = [["M9", 52.160, 50.000], ["M9", 100.160, 50.000], ["M9", 148.160, 50.000], ["M9", 196.160, 50.000], ["M9", 244.160, 50.000], ["M9", 304.160, 50.000], ["M9", 52.160, 100.000], ["M9", 100.160, 100.000], ["M9", 148.160, 100.000], ["M9", 196.160, 100.000], ["M9", 244.160, 100.000], ["M9", 304.160, 100.000], ["M9", 52.160, 150.000], ["M9", 100.160, 150.000], ["M9", 148.160, 150.000], ["M9", 196.160, 150.000], ["M9", 244.160, 150.000], ["M9", 304.160, 150.000], ["M9", 52.160, 200.000], ["M9", 100.160, 200.000], ["M9", 148.160, 200.000], ["M9", 196.160, 200.000], ["M9", 52.160, 250.000], ["M9", 100.160, 250.000], ["M9", 148.160, 250.000], ["M9", 196.160, 250.000]]
