# vpu_lane, timing views for the cluster

# core_clk
create_clock -name core_clk -period 1017.253 [get_ports core_clk]

# OCV
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The bank views are typical only, so their delays carry twice the derate of the cells
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# Leave scan_en and test_mode free, so that the view holds the arcs of both modes. Inputs get no driving cell,
# whose delay the model would otherwise count into every arc, and the clock's arcs then start at the pin.
