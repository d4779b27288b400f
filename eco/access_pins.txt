# access_pins.txt   Pins whose nets the ECO's first route reroutes from the start
# The detailed route stopped with DRT-1231 (no access point) on this scan
# enable pin in both R11 builds, in their third iteration, on different
# placements; runs R11c to R11f routed with it listed. One pin per line, in
# the router log's spelling; lines that start with '#' are comments.
u_issue.tag_e4\[27\]$_DFF_P_/SE
