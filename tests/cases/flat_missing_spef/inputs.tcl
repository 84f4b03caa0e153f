# Missing lane parasitics

# Point u_lane_2 at a parasitics file that does not exist
dict set lane_spefs u_lane_2 build/flat/missing/u_lane_2.spef
