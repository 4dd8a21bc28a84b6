# A scan chain order whose last chain lacks its last flop, so that chain
# is one cycle longer in the netlist than in the order.
$d
