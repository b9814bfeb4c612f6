# ============================================================================
# inline_forward.lpf  Out-of-context clocks for the inline forwarder
# ============================================================================

# ---------------------------------------------------------------- rx_clk ----
# 125 MHz RXC of each port with a third of margin
FREQUENCY PORT "rx_clk[0]" 167 MHZ;
FREQUENCY PORT "rx_clk[1]" 167 MHZ;
FREQUENCY PORT "rx_clk[2]" 167 MHZ;
FREQUENCY PORT "rx_clk[3]" 167 MHZ;
FREQUENCY PORT "rx_clk[4]" 167 MHZ;
FREQUENCY PORT "rx_clk[5]" 167 MHZ;

# ---------------------------------------------------------------- tx_clk ----
# 125 MHz from PLL B and its 90 degree copy, with a third of margin
FREQUENCY PORT "tx_clk" 167 MHZ;
FREQUENCY PORT "tx_clk_90" 167 MHZ;

# -------------------------------------------------------------- core_clk ----
# 100 MHz with a third of margin
FREQUENCY PORT "core_clk" 133 MHZ;
