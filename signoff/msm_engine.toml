include = "signoff/msm_engine.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/msm_engine/1_synth.v"
odb = "build/msm_engine/6_final.odb"
gds = "build/msm_engine/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/msm_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/msm_engine_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/msm_engine_bist.sdc"]

# The chip's bumps feed the top: VDD and VSS each on a 50 um grid of 16 um pads, offset by
# half a pitch. The points stand one strap width apart along each M9 strap of the pad's own
# net under the pad, so that together they cover the pad.
# Generated: the table below is written by flow/bump_sources.py (make
# build/msm_engine/bump_sources.toml) from the top's power grid, and pasted here.
[power.sources]
VDD = [["M9", 27.28, 19.0], ["M9", 27.28, 21.4], ["M9", 27.28, 23.8], ["M9", 27.28, 26.2], ["M9", 27.28, 28.6], ["M9", 27.28, 31.0], ["M9", 20.08, 19.0], ["M9", 20.08, 21.4], ["M9", 20.08, 23.8], ["M9", 20.08, 26.2], ["M9", 20.08, 28.6], ["M9", 20.08, 31.0], ["M9", 77.68, 19.0], ["M9", 77.68, 21.4], ["M9", 77.68, 23.8], ["M9", 77.68, 26.2], ["M9", 77.68, 28.6], ["M9", 77.68, 31.0], ["M9", 70.48, 19.0], ["M9", 70.48, 21.4], ["M9", 70.48, 23.8], ["M9", 70.48, 26.2], ["M9", 70.48, 28.6], ["M9", 70.48, 31.0], ["M9", 128.08, 19.0], ["M9", 128.08, 21.4], ["M9", 128.08, 23.8], ["M9", 128.08, 26.2], ["M9", 128.08, 28.6], ["M9", 128.08, 31.0], ["M9", 120.88, 19.0], ["M9", 120.88, 21.4], ["M9", 120.88, 23.8], ["M9", 120.88, 26.2], ["M9", 120.88, 28.6], ["M9", 120.88, 31.0], ["M9", 178.48, 19.0], ["M9", 178.48, 21.4], ["M9", 178.48, 23.8], ["M9", 178.48, 26.2], ["M9", 178.48, 28.6], ["M9", 178.48, 31.0], ["M9", 171.28, 19.0], ["M9", 171.28, 21.4], ["M9", 171.28, 23.8], ["M9", 171.28, 26.2], ["M9", 171.28, 28.6], ["M9", 171.28, 31.0], ["M9", 228.88, 19.0], ["M9", 228.88, 21.4], ["M9", 228.88, 23.8], ["M9", 228.88, 26.2], ["M9", 228.88, 28.6], ["M9", 228.88, 31.0], ["M9", 221.68, 19.0], ["M9", 221.68, 21.4], ["M9", 221.68, 23.8], ["M9", 221.68, 26.2], ["M9", 221.68, 28.6], ["M9", 221.68, 31.0], ["M9", 27.28, 69.0], ["M9", 27.28, 71.4], ["M9", 27.28, 73.8], ["M9", 27.28, 76.2], ["M9", 27.28, 78.6], ["M9", 27.28, 81.0], ["M9", 20.08, 69.0], ["M9", 20.08, 71.4], ["M9", 20.08, 73.8], ["M9", 20.08, 76.2], ["M9", 20.08, 78.6], ["M9", 20.08, 81.0], ["M9", 77.68, 69.0], ["M9", 77.68, 71.4], ["M9", 77.68, 73.8], ["M9", 77.68, 76.2], ["M9", 77.68, 78.6], ["M9", 77.68, 81.0], ["M9", 70.48, 69.0], ["M9", 70.48, 71.4], ["M9", 70.48, 73.8], ["M9", 70.48, 76.2], ["M9", 70.48, 78.6], ["M9", 70.48, 81.0], ["M9", 128.08, 69.0], ["M9", 128.08, 71.4], ["M9", 128.08, 73.8], ["M9", 128.08, 76.2], ["M9", 128.08, 78.6], ["M9", 128.08, 81.0], ["M9", 120.88, 69.0], ["M9", 120.88, 71.4], ["M9", 120.88, 73.8], ["M9", 120.88, 76.2], ["M9", 120.88, 78.6], ["M9", 120.88, 81.0], ["M9", 178.48, 69.0], ["M9", 178.48, 71.4], ["M9", 178.48, 73.8], ["M9", 178.48, 76.2], ["M9", 178.48, 78.6], ["M9", 178.48, 81.0], ["M9", 171.28, 69.0], ["M9", 171.28, 71.4], ["M9", 171.28, 73.8], ["M9", 171.28, 76.2], ["M9", 171.28, 78.6], ["M9", 171.28, 81.0], ["M9", 228.88, 69.0], ["M9", 228.88, 71.4], ["M9", 228.88, 73.8], ["M9", 228.88, 76.2], ["M9", 228.88, 78.6], ["M9", 228.88, 81.0], ["M9", 221.68, 69.0], ["M9", 221.68, 71.4], ["M9", 221.68, 73.8], ["M9", 221.68, 76.2], ["M9", 221.68, 78.6], ["M9", 221.68, 81.0], ["M9", 27.28, 119.0], ["M9", 27.28, 121.4], ["M9", 27.28, 123.8], ["M9", 27.28, 126.2], ["M9", 27.28, 128.6], ["M9", 27.28, 131.0], ["M9", 20.08, 119.0], ["M9", 20.08, 121.4], ["M9", 20.08, 123.8], ["M9", 20.08, 126.2], ["M9", 20.08, 128.6], ["M9", 20.08, 131.0], ["M9", 77.68, 119.0], ["M9", 77.68, 121.4], ["M9", 77.68, 123.8], ["M9", 77.68, 126.2], ["M9", 77.68, 128.6], ["M9", 77.68, 131.0], ["M9", 70.48, 119.0], ["M9", 70.48, 121.4], ["M9", 70.48, 123.8], ["M9", 70.48, 126.2], ["M9", 70.48, 128.6], ["M9", 70.48, 131.0], ["M9", 128.08, 119.0], ["M9", 128.08, 121.4], ["M9", 128.08, 123.8], ["M9", 128.08, 126.2], ["M9", 128.08, 128.6], ["M9", 128.08, 131.0], ["M9", 120.88, 119.0], ["M9", 120.88, 121.4], ["M9", 120.88, 123.8], ["M9", 120.88, 126.2], ["M9", 120.88, 128.6], ["M9", 120.88, 131.0], ["M9", 178.48, 119.0], ["M9", 178.48, 121.4], ["M9", 178.48, 123.8], ["M9", 178.48, 126.2], ["M9", 178.48, 128.6], ["M9", 178.48, 131.0], ["M9", 171.28, 119.0], ["M9", 171.28, 121.4], ["M9", 171.28, 123.8], ["M9", 171.28, 126.2], ["M9", 171.28, 128.6], ["M9", 171.28, 131.0], ["M9", 228.88, 119.0], ["M9", 228.88, 121.4], ["M9", 228.88, 123.8], ["M9", 228.88, 126.2], ["M9", 228.88, 128.6], ["M9", 228.88, 131.0], ["M9", 221.68, 119.0], ["M9", 221.68, 121.4], ["M9", 221.68, 123.8], ["M9", 221.68, 126.2], ["M9", 221.68, 128.6], ["M9", 221.68, 131.0], ["M9", 27.28, 169.0], ["M9", 27.28, 171.4], ["M9", 27.28, 173.8], ["M9", 27.28, 176.2], ["M9", 27.28, 178.6], ["M9", 27.28, 181.0], ["M9", 20.08, 169.0], ["M9", 20.08, 171.4], ["M9", 20.08, 173.8], ["M9", 20.08, 176.2], ["M9", 20.08, 178.6], ["M9", 20.08, 181.0], ["M9", 77.68, 169.0], ["M9", 77.68, 171.4], ["M9", 77.68, 173.8], ["M9", 77.68, 176.2], ["M9", 77.68, 178.6], ["M9", 77.68, 181.0], ["M9", 70.48, 169.0], ["M9", 70.48, 171.4], ["M9", 70.48, 173.8], ["M9", 70.48, 176.2], ["M9", 70.48, 178.6], ["M9", 70.48, 181.0], ["M9", 128.08, 169.0], ["M9", 128.08, 171.4], ["M9", 128.08, 173.8], ["M9", 128.08, 176.2], ["M9", 128.08, 178.6], ["M9", 128.08, 181.0], ["M9", 120.88, 169.0], ["M9", 120.88, 171.4], ["M9", 120.88, 173.8], ["M9", 120.88, 176.2], ["M9", 120.88, 178.6], ["M9", 120.88, 181.0], ["M9", 178.48, 169.0], ["M9", 178.48, 171.4], ["M9", 178.48, 173.8], ["M9", 178.48, 176.2], ["M9", 178.48, 178.6], ["M9", 178.48, 181.0], ["M9", 171.28, 169.0], ["M9", 171.28, 171.4], ["M9", 171.28, 173.8], ["M9", 171.28, 176.2], ["M9", 171.28, 178.6], ["M9", 171.28, 181.0], ["M9", 228.88, 169.0], ["M9", 228.88, 171.4], ["M9", 228.88, 173.8], ["M9", 228.88, 176.2], ["M9", 228.88, 178.6], ["M9", 228.88, 181.0], ["M9", 221.68, 169.0], ["M9", 221.68, 171.4], ["M9", 221.68, 173.8], ["M9", 221.68, 176.2], ["M9", 221.68, 178.6], ["M9", 221.68, 181.0], ["M9", 27.28, 219.0], ["M9", 27.28, 221.4], ["M9", 27.28, 223.8], ["M9", 27.28, 226.2], ["M9", 27.28, 228.6], ["M9", 27.28, 231.0], ["M9", 20.08, 219.0], ["M9", 20.08, 221.4], ["M9", 20.08, 223.8], ["M9", 20.08, 226.2], ["M9", 20.08, 228.6], ["M9", 20.08, 231.0], ["M9", 77.68, 219.0], ["M9", 77.68, 221.4], ["M9", 77.68, 223.8], ["M9", 77.68, 226.2], ["M9", 77.68, 228.6], ["M9", 77.68, 231.0], ["M9", 70.48, 219.0], ["M9", 70.48, 221.4], ["M9", 70.48, 223.8], ["M9", 70.48, 226.2], ["M9", 70.48, 228.6], ["M9", 70.48, 231.0], ["M9", 128.08, 219.0], ["M9", 128.08, 221.4], ["M9", 128.08, 223.8], ["M9", 128.08, 226.2], ["M9", 128.08, 228.6], ["M9", 128.08, 231.0], ["M9", 120.88, 219.0], ["M9", 120.88, 221.4], ["M9", 120.88, 223.8], ["M9", 120.88, 226.2], ["M9", 120.88, 228.6], ["M9", 120.88, 231.0], ["M9", 178.48, 219.0], ["M9", 178.48, 221.4], ["M9", 178.48, 223.8], ["M9", 178.48, 226.2], ["M9", 178.48, 228.6], ["M9", 178.48, 231.0], ["M9", 171.28, 219.0], ["M9", 171.28, 221.4], ["M9", 171.28, 223.8], ["M9", 171.28, 226.2], ["M9", 171.28, 228.6], ["M9", 171.28, 231.0], ["M9", 228.88, 219.0], ["M9", 228.88, 221.4], ["M9", 228.88, 223.8], ["M9", 228.88, 226.2], ["M9", 228.88, 228.6], ["M9", 228.88, 231.0], ["M9", 221.68, 219.0], ["M9", 221.68, 221.4], ["M9", 221.68, 223.8], ["M9", 221.68, 226.2], ["M9", 221.68, 228.6], ["M9", 221.68, 231.0], ["M9", 27.28, 269.0], ["M9", 27.28, 271.4], ["M9", 27.28, 273.8], ["M9", 27.28, 276.2], ["M9", 27.28, 278.6], ["M9", 27.28, 281.0], ["M9", 20.08, 269.0], ["M9", 20.08, 271.4], ["M9", 20.08, 273.8], ["M9", 20.08, 276.2], ["M9", 20.08, 278.6], ["M9", 20.08, 281.0], ["M9", 77.68, 269.0], ["M9", 77.68, 271.4], ["M9", 77.68, 273.8], ["M9", 77.68, 276.2], ["M9", 77.68, 278.6], ["M9", 77.68, 281.0], ["M9", 70.48, 269.0], ["M9", 70.48, 271.4], ["M9", 70.48, 273.8], ["M9", 70.48, 276.2], ["M9", 70.48, 278.6], ["M9", 70.48, 281.0], ["M9", 128.08, 269.0], ["M9", 128.08, 271.4], ["M9", 128.08, 273.8], ["M9", 128.08, 276.2], ["M9", 128.08, 278.6], ["M9", 128.08, 281.0], ["M9", 120.88, 269.0], ["M9", 120.88, 271.4], ["M9", 120.88, 273.8], ["M9", 120.88, 276.2], ["M9", 120.88, 278.6], ["M9", 120.88, 281.0], ["M9", 178.48, 269.0], ["M9", 178.48, 271.4], ["M9", 178.48, 273.8], ["M9", 178.48, 276.2], ["M9", 178.48, 278.6], ["M9", 178.48, 281.0], ["M9", 171.28, 269.0], ["M9", 171.28, 271.4], ["M9", 171.28, 273.8], ["M9", 171.28, 276.2], ["M9", 171.28, 278.6], ["M9", 171.28, 281.0], ["M9", 228.88, 269.0], ["M9", 228.88, 271.4], ["M9", 228.88, 273.8], ["M9", 228.88, 276.2], ["M9", 228.88, 278.6], ["M9", 228.88, 281.0], ["M9", 221.68, 269.0], ["M9", 221.68, 271.4], ["M9", 221.68, 273.8], ["M9", 221.68, 276.2], ["M9", 221.68, 278.6], ["M9", 221.68, 281.0]]
VSS = [["M9", 52.48, 44.0], ["M9", 52.48, 46.4], ["M9", 52.48, 48.8], ["M9", 52.48, 51.2], ["M9", 52.48, 53.6], ["M9", 52.48, 56.0], ["M9", 45.28, 44.0], ["M9", 45.28, 46.4], ["M9", 45.28, 48.8], ["M9", 45.28, 51.2], ["M9", 45.28, 53.6], ["M9", 45.28, 56.0], ["M9", 102.88, 44.0], ["M9", 102.88, 46.4], ["M9", 102.88, 48.8], ["M9", 102.88, 51.2], ["M9", 102.88, 53.6], ["M9", 102.88, 56.0], ["M9", 95.68, 44.0], ["M9", 95.68, 46.4], ["M9", 95.68, 48.8], ["M9", 95.68, 51.2], ["M9", 95.68, 53.6], ["M9", 95.68, 56.0], ["M9", 153.28, 44.0], ["M9", 153.28, 46.4], ["M9", 153.28, 48.8], ["M9", 153.28, 51.2], ["M9", 153.28, 53.6], ["M9", 153.28, 56.0], ["M9", 146.08, 44.0], ["M9", 146.08, 46.4], ["M9", 146.08, 48.8], ["M9", 146.08, 51.2], ["M9", 146.08, 53.6], ["M9", 146.08, 56.0], ["M9", 203.68, 44.0], ["M9", 203.68, 46.4], ["M9", 203.68, 48.8], ["M9", 203.68, 51.2], ["M9", 203.68, 53.6], ["M9", 203.68, 56.0], ["M9", 196.48, 44.0], ["M9", 196.48, 46.4], ["M9", 196.48, 48.8], ["M9", 196.48, 51.2], ["M9", 196.48, 53.6], ["M9", 196.48, 56.0], ["M9", 254.08, 44.0], ["M9", 254.08, 46.4], ["M9", 254.08, 48.8], ["M9", 254.08, 51.2], ["M9", 254.08, 53.6], ["M9", 254.08, 56.0], ["M9", 246.88, 44.0], ["M9", 246.88, 46.4], ["M9", 246.88, 48.8], ["M9", 246.88, 51.2], ["M9", 246.88, 53.6], ["M9", 246.88, 56.0], ["M9", 52.48, 94.0], ["M9", 52.48, 96.4], ["M9", 52.48, 98.8], ["M9", 52.48, 101.2], ["M9", 52.48, 103.6], ["M9", 52.48, 106.0], ["M9", 45.28, 94.0], ["M9", 45.28, 96.4], ["M9", 45.28, 98.8], ["M9", 45.28, 101.2], ["M9", 45.28, 103.6], ["M9", 45.28, 106.0], ["M9", 102.88, 94.0], ["M9", 102.88, 96.4], ["M9", 102.88, 98.8], ["M9", 102.88, 101.2], ["M9", 102.88, 103.6], ["M9", 102.88, 106.0], ["M9", 95.68, 94.0], ["M9", 95.68, 96.4], ["M9", 95.68, 98.8], ["M9", 95.68, 101.2], ["M9", 95.68, 103.6], ["M9", 95.68, 106.0], ["M9", 153.28, 94.0], ["M9", 153.28, 96.4], ["M9", 153.28, 98.8], ["M9", 153.28, 101.2], ["M9", 153.28, 103.6], ["M9", 153.28, 106.0], ["M9", 146.08, 94.0], ["M9", 146.08, 96.4], ["M9", 146.08, 98.8], ["M9", 146.08, 101.2], ["M9", 146.08, 103.6], ["M9", 146.08, 106.0], ["M9", 203.68, 94.0], ["M9", 203.68, 96.4], ["M9", 203.68, 98.8], ["M9", 203.68, 101.2], ["M9", 203.68, 103.6], ["M9", 203.68, 106.0], ["M9", 196.48, 94.0], ["M9", 196.48, 96.4], ["M9", 196.48, 98.8], ["M9", 196.48, 101.2], ["M9", 196.48, 103.6], ["M9", 196.48, 106.0], ["M9", 254.08, 94.0], ["M9", 254.08, 96.4], ["M9", 254.08, 98.8], ["M9", 254.08, 101.2], ["M9", 254.08, 103.6], ["M9", 254.08, 106.0], ["M9", 246.88, 94.0], ["M9", 246.88, 96.4], ["M9", 246.88, 98.8], ["M9", 246.88, 101.2], ["M9", 246.88, 103.6], ["M9", 246.88, 106.0], ["M9", 52.48, 144.0], ["M9", 52.48, 146.4], ["M9", 52.48, 148.8], ["M9", 52.48, 151.2], ["M9", 52.48, 153.6], ["M9", 52.48, 156.0], ["M9", 45.28, 144.0], ["M9", 45.28, 146.4], ["M9", 45.28, 148.8], ["M9", 45.28, 151.2], ["M9", 45.28, 153.6], ["M9", 45.28, 156.0], ["M9", 102.88, 144.0], ["M9", 102.88, 146.4], ["M9", 102.88, 148.8], ["M9", 102.88, 151.2], ["M9", 102.88, 153.6], ["M9", 102.88, 156.0], ["M9", 95.68, 144.0], ["M9", 95.68, 146.4], ["M9", 95.68, 148.8], ["M9", 95.68, 151.2], ["M9", 95.68, 153.6], ["M9", 95.68, 156.0], ["M9", 153.28, 144.0], ["M9", 153.28, 146.4], ["M9", 153.28, 148.8], ["M9", 153.28, 151.2], ["M9", 153.28, 153.6], ["M9", 153.28, 156.0], ["M9", 146.08, 144.0], ["M9", 146.08, 146.4], ["M9", 146.08, 148.8], ["M9", 146.08, 151.2], ["M9", 146.08, 153.6], ["M9", 146.08, 156.0], ["M9", 203.68, 144.0], ["M9", 203.68, 146.4], ["M9", 203.68, 148.8], ["M9", 203.68, 151.2], ["M9", 203.68, 153.6], ["M9", 203.68, 156.0], ["M9", 196.48, 144.0], ["M9", 196.48, 146.4], ["M9", 196.48, 148.8], ["M9", 196.48, 151.2], ["M9", 196.48, 153.6], ["M9", 196.48, 156.0], ["M9", 254.08, 144.0], ["M9", 254.08, 146.4], ["M9", 254.08, 148.8], ["M9", 254.08, 151.2], ["M9", 254.08, 153.6], ["M9", 254.08, 156.0], ["M9", 246.88, 144.0], ["M9", 246.88, 146.4], ["M9", 246.88, 148.8], ["M9", 246.88, 151.2], ["M9", 246.88, 153.6], ["M9", 246.88, 156.0], ["M9", 52.48, 194.0], ["M9", 52.48, 196.4], ["M9", 52.48, 198.8], ["M9", 52.48, 201.2], ["M9", 52.48, 203.6], ["M9", 52.48, 206.0], ["M9", 45.28, 194.0], ["M9", 45.28, 196.4], ["M9", 45.28, 198.8], ["M9", 45.28, 201.2], ["M9", 45.28, 203.6], ["M9", 45.28, 206.0], ["M9", 102.88, 194.0], ["M9", 102.88, 196.4], ["M9", 102.88, 198.8], ["M9", 102.88, 201.2], ["M9", 102.88, 203.6], ["M9", 102.88, 206.0], ["M9", 95.68, 194.0], ["M9", 95.68, 196.4], ["M9", 95.68, 198.8], ["M9", 95.68, 201.2], ["M9", 95.68, 203.6], ["M9", 95.68, 206.0], ["M9", 153.28, 194.0], ["M9", 153.28, 196.4], ["M9", 153.28, 198.8], ["M9", 153.28, 201.2], ["M9", 153.28, 203.6], ["M9", 153.28, 206.0], ["M9", 146.08, 194.0], ["M9", 146.08, 196.4], ["M9", 146.08, 198.8], ["M9", 146.08, 201.2], ["M9", 146.08, 203.6], ["M9", 146.08, 206.0], ["M9", 203.68, 194.0], ["M9", 203.68, 196.4], ["M9", 203.68, 198.8], ["M9", 203.68, 201.2], ["M9", 203.68, 203.6], ["M9", 203.68, 206.0], ["M9", 196.48, 194.0], ["M9", 196.48, 196.4], ["M9", 196.48, 198.8], ["M9", 196.48, 201.2], ["M9", 196.48, 203.6], ["M9", 196.48, 206.0], ["M9", 254.08, 194.0], ["M9", 254.08, 196.4], ["M9", 254.08, 198.8], ["M9", 254.08, 201.2], ["M9", 254.08, 203.6], ["M9", 254.08, 206.0], ["M9", 246.88, 194.0], ["M9", 246.88, 196.4], ["M9", 246.88, 198.8], ["M9", 246.88, 201.2], ["M9", 246.88, 203.6], ["M9", 246.88, 206.0], ["M9", 52.48, 244.0], ["M9", 52.48, 246.4], ["M9", 52.48, 248.8], ["M9", 52.48, 251.2], ["M9", 52.48, 253.6], ["M9", 52.48, 256.0], ["M9", 45.28, 244.0], ["M9", 45.28, 246.4], ["M9", 45.28, 248.8], ["M9", 45.28, 251.2], ["M9", 45.28, 253.6], ["M9", 45.28, 256.0], ["M9", 102.88, 244.0], ["M9", 102.88, 246.4], ["M9", 102.88, 248.8], ["M9", 102.88, 251.2], ["M9", 102.88, 253.6], ["M9", 102.88, 256.0], ["M9", 95.68, 244.0], ["M9", 95.68, 246.4], ["M9", 95.68, 248.8], ["M9", 95.68, 251.2], ["M9", 95.68, 253.6], ["M9", 95.68, 256.0], ["M9", 153.28, 244.0], ["M9", 153.28, 246.4], ["M9", 153.28, 248.8], ["M9", 153.28, 251.2], ["M9", 153.28, 253.6], ["M9", 153.28, 256.0], ["M9", 146.08, 244.0], ["M9", 146.08, 246.4], ["M9", 146.08, 248.8], ["M9", 146.08, 251.2], ["M9", 146.08, 253.6], ["M9", 146.08, 256.0], ["M9", 203.68, 244.0], ["M9", 203.68, 246.4], ["M9", 203.68, 248.8], ["M9", 203.68, 251.2], ["M9", 203.68, 253.6], ["M9", 203.68, 256.0], ["M9", 196.48, 244.0], ["M9", 196.48, 246.4], ["M9", 196.48, 248.8], ["M9", 196.48, 251.2], ["M9", 196.48, 253.6], ["M9", 196.48, 256.0], ["M9", 254.08, 244.0], ["M9", 254.08, 246.4], ["M9", 254.08, 248.8], ["M9", 254.08, 251.2], ["M9", 254.08, 253.6], ["M9", 254.08, 256.0], ["M9", 246.88, 244.0], ["M9", 246.88, 246.4], ["M9", 246.88, 248.8], ["M9", 246.88, 251.2], ["M9", 246.88, 253.6], ["M9", 246.88, 256.0], ["M9", 52.48, 294.0], ["M9", 52.48, 296.4], ["M9", 52.48, 298.8], ["M9", 52.48, 301.2], ["M9", 52.48, 303.6], ["M9", 52.48, 306.0], ["M9", 45.28, 294.0], ["M9", 45.28, 296.4], ["M9", 45.28, 298.8], ["M9", 45.28, 301.2], ["M9", 45.28, 303.6], ["M9", 45.28, 306.0], ["M9", 102.88, 294.0], ["M9", 102.88, 296.4], ["M9", 102.88, 298.8], ["M9", 102.88, 301.2], ["M9", 102.88, 303.6], ["M9", 102.88, 306.0], ["M9", 95.68, 294.0], ["M9", 95.68, 296.4], ["M9", 95.68, 298.8], ["M9", 95.68, 301.2], ["M9", 95.68, 303.6], ["M9", 95.68, 306.0], ["M9", 153.28, 294.0], ["M9", 153.28, 296.4], ["M9", 153.28, 298.8], ["M9", 153.28, 301.2], ["M9", 153.28, 303.6], ["M9", 153.28, 306.0], ["M9", 146.08, 294.0], ["M9", 146.08, 296.4], ["M9", 146.08, 298.8], ["M9", 146.08, 301.2], ["M9", 146.08, 303.6], ["M9", 146.08, 306.0], ["M9", 203.68, 294.0], ["M9", 203.68, 296.4], ["M9", 203.68, 298.8], ["M9", 203.68, 301.2], ["M9", 203.68, 303.6], ["M9", 203.68, 306.0], ["M9", 196.48, 294.0], ["M9", 196.48, 296.4], ["M9", 196.48, 298.8], ["M9", 196.48, 301.2], ["M9", 196.48, 303.6], ["M9", 196.48, 306.0], ["M9", 254.08, 294.0], ["M9", 254.08, 296.4], ["M9", 254.08, 298.8], ["M9", 254.08, 301.2], ["M9", 254.08, 303.6], ["M9", 254.08, 306.0], ["M9", 246.88, 294.0], ["M9", 246.88, 296.4], ["M9", 246.88, 298.8], ["M9", 246.88, 301.2], ["M9", 246.88, 303.6], ["M9", 246.88, 306.0]]

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.v"]

[[macro]]
name = "msm_tile"
lef = "build/msm_tile/abstract/msm_tile.lef"
gds = "build/msm_tile/6_final.gds"
lib = { slow = "build/msm_tile/abstract/msm_tile_slow.lib", fast = "build/msm_tile/abstract/msm_tile_fast.lib", typical = "build/msm_tile/abstract/msm_tile_typical.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched into chains after synthesis"

# AHB REQUEST AND ACKNOWLEDGE CROSSING
# Six handshake levels cross between fab_clk and core_clk, each into a two-stage synchroniser
# of the receiving clock. The held words are written only while their handshake is idle and
# are read on the other side only when a synchronised level says that they are stable.
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_cdc.req_reg", "u_ahb_cdc.cancel_reg", "u_ahb_cdc.reset_ack_reg", "u_ahb_cdc.ack_reg", "u_ahb_cdc.cancel_ack_reg", "u_ahb_cdc.reset_seen_reg"]
reason = "handshake levels of the AHB crossing; each is held until the other side echoes it"

# A scan chain may end on a held register of the fabric side. Its scan output port carries
# data only in shift, where every register runs on the test clock.
[[crossing]]
scheme = "other"
from = ["u_ahb_cdc.held_*"]
to = ["scan_out*"]
reason = "scan output port, read only in shift mode under the test clock"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_cdc.held_write_reg", "u_ahb_cdc.held_addr*", "u_ahb_cdc.held_wdata*"]
reason = "the access held on fab_clk is read on core_clk only while the synchronised request is up"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_cdc.held_rdata*", "u_ahb_cdc.held_error_reg"]
reason = "the answer held on core_clk is read on fab_clk only while the synchronised acknowledge is up"

# UNUSED AHB FIELDS
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "the register map has no writable field in bits 31 to 20, every access is a single word so burst and protection carry nothing, and HTRANS[1] alone tells a transfer from IDLE and BUSY"

[[allow]]
what = "constant_output"
names = ["ahb_hrdata[28]", "ahb_hrdata[29]"]
reason = "no register in the map has a field in bits 29 and 28, so they read as zero"

[[coverage.exclude]]
module = "msm_sequencer"
text = ["2'd1: entry_acc = 1'b1;"]
reason = "the program ROM has no pass entry with accumulate mode 1, only modes 0, 2 and 3"

[[coverage.exclude]]
module = "msm_bist_engine"
text = ["default: state <= IDLE;"]
reason = "the state register is only loaded with the five named states, so codes 5 to 7 never occur"

[[coverage.exclude]]
module = "msm_filter_pipe"
text = ["end else if (take_q) begin"]
reason = "in a row prolongation the tile streams one word every second cycle, so no word arrives in the cycle after the first result of an event"

# ERRORS REGISTER
# A bench of its own for the two link error kinds at the engine's ports: a timeout with
# silent neighbours must read TIMEOUT alone, and one word with no copy open UNEXPECTED alone.
[[extra_bench]]
top = "msm_errors_tb"
files = ["tests/bench/msm_errors_tb.sv"]
plusargs = ["+test=errors"]

# ERRORS.UNEXPECTED set by a link error of either kind, so a timeout sets bits 0 and 1.
[[fault]]
name = "link_kind_or"
patch = "tests/cases/link_kind_bad.patch"
command = "make errors-bench"
says = "BENCH FAIL"
