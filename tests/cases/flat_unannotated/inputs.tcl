# Lane without parasitics

# Read no parasitics under u_lane_3
dict unset lane_spefs u_lane_3
