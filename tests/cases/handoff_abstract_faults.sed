# Outline one row taller than the die.
s/^  SIZE 196\.56 BY 122\.85 ;$/  SIZE 196.56 BY 123.12 ;/
# tx_valid[1] moved 0.48 um north along the east edge.
/^  PIN tx_valid\[1\]$/,/^  END tx_valid\[1\]$/s/RECT  196\.476 59\.616 196\.56 59\.64 ;/RECT  196.476 60.096 196.56 60.12 ;/
# ring_clk drawn on M4 in place of M5.
/^  PIN ring_clk$/,/^  END ring_clk$/s/LAYER M5 ;/LAYER M4 ;/
# rx_somf renamed.
s/^  PIN rx_somf$/  PIN rx_som/
s/^  END rx_somf$/  END rx_som/
# An obstruction over the reserved M7 track at x = 98.576 um.
/^    LAYER M7 ;$/a\      RECT 98.540 0.000 98.612 122.850 ;
