# ============================================================================
# clocks.lpf  Out-of-context clocks of the watchdog and MDIO master
# ============================================================================

# ------------------------------------------------------------ core_clk ----
# 100 MHz with a third of margin
FREQUENCY PORT "core_clk" 133 MHZ;

# -------------------------------------------------------------- tx_clk ----
# 125 MHz with a third of margin
FREQUENCY PORT "tx_clk" 167 MHZ;

# ------------------------------------------------------------- rx_clk ----
FREQUENCY PORT "rx_clk[0]" 167 MHZ;
FREQUENCY PORT "rx_clk[1]" 167 MHZ;
FREQUENCY PORT "rx_clk[2]" 167 MHZ;
FREQUENCY PORT "rx_clk[3]" 167 MHZ;
FREQUENCY PORT "rx_clk[4]" 167 MHZ;
FREQUENCY PORT "rx_clk[5]" 167 MHZ;

# ----------------------------------------------------------- wdog_clk ----
# 2.42 MHz at 15% fast is 2.78 MHz, with a third of margin
FREQUENCY PORT "wdog_clk" 3.7 MHZ;
