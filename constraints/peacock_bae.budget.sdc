# Peacock-BAE top, functional mode: the top's share of paths that end inside
# the hardened slices
#
# Each reset port is bounded at 800 ps to the reset synchronizers that it
# reaches (functional constraints, asynchronous resets). Inside a slice the
# synchronizers lie behind the slice's pins. The slice's timing views give
# each reset pin a setup check against the slice's own clock, whose value
# (the data delay less the clock insertion inside the slice) is negative
# for ring_rst_n and rx_rst_n. Under -ignore_clock_latency the top's 800 ps
# bound therefore ends at the pin with the slice's insertion added to it:
# the top passed ring_rst_n into slice 7 at 780 ps, and flat timing found
# 840 ps against 800.
#
# These lines bound the top's part of each path to what the slice leaves.
# The slice's own input paths at SS (lane_slice sign-off, func, SS) take
# 166 ps for core_rst_n (to the clock gates that the reset forces open),
# 51 ps for rx_rst_n and 47 ps for ring_rst_n; each budget leaves about
# 30 ps more than that. The value written is the budget plus the view's
# check at the pin (core_rst_n +37 ps, rx_rst_n -40 ps, ring_rst_n -43 ps
# at SS), so that the required time at the pin is the budget. Flat timing
# checks the whole path against 800 ps.
#
# Read by the last timing round on the routed top and by sign-off; the
# earlier stages of the flow do not read this file.

# core_rst_n: a budget of 604 ps (800 less 166 less 30)
set_max_delay 640 -ignore_clock_latency -from [get_ports core_rst_n] -to [get_pins u_slice*/core_rst_n]
# rx_rst_n of each lane: a budget of 719 ps (800 less 51 less 30)
set_max_delay 680 -ignore_clock_latency -from [get_ports rx_rst*_n] -to [get_pins u_slice*/rx_rst_n]
# ring_rst_n: a budget of 723 ps (800 less 47 less 30)
set_max_delay 680 -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_pins u_slice*/ring_rst_n]
