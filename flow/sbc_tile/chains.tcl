# One chain through every scan flop of the tile, in strips 6 um wide
set scan_input [port_named scan_in*]
set scan_output [port_named scan_out*]
set length [scan_stitch $scan_input $scan_output 6.0]
utl::info FLW 70 "scan chain of $length flops from $scan_input to $scan_output"
buffer_port $scan_input $port_buffer
buffer_port $scan_output $port_buffer
