# Pin sides by port name

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax] - [$die xMin]) / $dbu}]

proc edge_span {edge from to} {
  format "%s:%.3f-%.3f" $edge $from $to
}

# Host writes, west in and east out
set_io_pin_constraint -pin_names [get_ports west_*] -region left:*
set_io_pin_constraint -pin_names [get_ports east_*] -region right:*

# Message streams, north
# Requests come in west of the nonce macro and responses leave east of it,
# each next to its FIFO.
set_io_pin_constraint -pin_names [get_ports req_*] \
  -region [edge_span top [expr {0.18 * $die_width}] [expr {0.40 * $die_width}]]
set_io_pin_constraint -pin_names [get_ports rsp_*] \
  -region [edge_span top [expr {0.60 * $die_width}] [expr {0.82 * $die_width}]]

# Control, entropy, clocks and test, south
# The register file and nonce pool sit left of centre. The clocks enter at
# the centre, and the scan pins spread east of it.
set_io_pin_constraint -pin_names [get_ports axi_*] \
  -region [edge_span bottom [expr {0.15 * $die_width}] [expr {0.42 * $die_width}]]
set_io_pin_constraint -pin_names [get_ports rng_*] \
  -region [edge_span bottom [expr {0.42 * $die_width}] [expr {0.48 * $die_width}]]
set_io_pin_constraint -pin_names [get_ports {clk_* rst_*}] \
  -region [edge_span bottom [expr {0.48 * $die_width}] [expr {0.53 * $die_width}]]
set_io_pin_constraint -pin_names [get_ports {scan_* test_mode}] \
  -region [edge_span bottom [expr {0.53 * $die_width}] [expr {0.90 * $die_width}]]
