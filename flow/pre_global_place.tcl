# SCAN ENABLE
# scan_en reaches every flop (over 13,000 pins), and the resizer's buffering stalls for
# over 15 minutes on a net that large, while gain-based buffering stops with EST-0104 on
# the placed design. The net is kept out of repair through placement, and its tree is
# built when the chains are stitched.
set_dont_touch [get_nets scan_en]
