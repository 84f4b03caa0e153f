# Cluster settings of the threshold-voltage ECO (flow/common/vt_eco.tcl), beyond those in setup.tcl. They stand
# in a file of their own, which only that stage reads, so that they key that stage alone.

# The paths from the input ports keep 25 ps of setup margin. The flat timing of the cluster with its lanes counts
# an input's budget from the mean arrival over every register, the lanes' included: in the thirteenth full pass
# from a lane register's clock pin at 591.7 ps (late, SS), where sign-off on the cluster alone counts it from a
# top register's at 581.9 ps; the path from cmp_ready into cmp_data[17]_reg, at +13.3 ps on this stage's
# extraction, read +4.3 ps at sign-off and -5.4 ps flat (run record 'Fourteenth full pass'). 18.7 ps lie between
# this stage's figure and the flat one, so 25 ps leaves about 6 ps there.
set vt_input_setup_margin 25.0

# The hold repair at global routing put delay cells of 104 to 116 ps (SS) on the paths from cmp_ready, cmd_data,
# cmd_valid and axi_awready, where sign-off's extraction leaves them 52 to 114 ps of hold slack at FF, of which
# the cells take 46 to 61 ps. Delay cells may take the SLVT flavour where they stand on a path short of its setup
# margin, as long as every path through them keeps 10 ps of hold slack at FF on this stage's extraction (sign-off
# read the thirteenth pass's hold 3.3 ps better than this stage: +5.7 against +2.4 ps).
set vt_delay_cells 1
set vt_delay_cell_hold_margin 10.0
