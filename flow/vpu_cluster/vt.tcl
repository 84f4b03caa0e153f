# Cluster settings of the threshold-voltage ECO (flow/common/vt_eco.tcl), beyond those in setup.tcl. They stand
# in a file of their own, which only that stage reads, so that they key that stage alone.

# The paths from the input ports keep 25 ps of setup margin. The flat timing of the cluster with its lanes counts
# an input's budget from the register nearest the mean arrival over every register, the lanes' included, which
# lies about 10 ps (late, SS) after the one that the cluster's sign-off takes from the top's registers alone.
# With the difference between this stage's extraction and sign-off's, a path from an input reads about 19 ps
# less in flat timing than here (run record 'Fourteenth full pass'), so 25 ps leaves about 6 ps there.
set vt_input_setup_margin 25.0

# The hold repairs at global routing and in the clock ECO work on estimates, and on the routed extraction some
# of their delay cells hold more than they need: on the paths from the input ports they keep 52 to 114 ps of
# hold slack at FF in flat timing beside their own 46 to 69 ps. Delay cells may take the SLVT flavour where
# they stand on a path short of its setup margin, as long as every path through them keeps 10 ps of hold slack
# at FF on this stage's extraction, which reads hold about 3 ps worse than sign-off.
set vt_delay_cells 1
set vt_delay_cell_hold_margin 10.0
