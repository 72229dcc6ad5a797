# The port buffer of tx_valid[1] drives a new net, and the spare inverter of group 0_0 drives the port from its tie net.
s/\.Y(tx_valid\[1\]));/.Y(spare_joined_tx_valid_1));/
s/^\( *wire spare_0_0_low;\)$/\1\n wire spare_joined_tx_valid_1;/
s/^\( *INVx1_ASAP7_75t_R spare_0_0_inv_0 (\.A(spare_0_0_low)\));/\1,\n    .Y(tx_valid[1]));/
