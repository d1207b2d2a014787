# Top ports

# ACK and sent records west, events east, everything else south, none north
set_io_pin_constraint -pin_names [get_ports {ack_* sent_*}] -region left:*
# The event port's 130 pins hold to 110 um of the east edge, level with the hub's
# row: spread over the whole edge, the output stage's select reached registers
# 500 um apart (-400 ps at placement, runs/top-route-2.rst)
set_io_pin_constraint -pin_names [get_ports {evt_*}] -region right:290-400
set_io_pin_constraint -pin_names [get_ports {*clk *rst_n s_axi_* scan_* test_mode}] -region bottom:*
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks
