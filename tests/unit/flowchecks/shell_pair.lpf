# ============================================================================
# shell_pair.lpf  Pins and clocks of the shell test design
# ============================================================================

FREQUENCY PORT "clk_a" 75.0 MHz;
FREQUENCY PORT "clk_b" 100.0 MHz;

LOCATE COMP "clk_a" SITE "C2";
LOCATE COMP "clk_b" SITE "K4";
LOCATE COMP "reset" SITE "L4";
LOCATE COMP "data[0]" SITE "J4";
LOCATE COMP "data[1]" SITE "M4";
LOCATE COMP "data[2]" SITE "L5";
LOCATE COMP "data[3]" SITE "H4";
LOCATE COMP "data[4]" SITE "N6";
LOCATE COMP "data[5]" SITE "N5";
LOCATE COMP "data[6]" SITE "J6";
LOCATE COMP "data[7]" SITE "K6";
LOCATE COMP "result[0]" SITE "D4";
LOCATE COMP "result[1]" SITE "D3";
LOCATE COMP "result[2]" SITE "B1";
LOCATE COMP "result[3]" SITE "B3";
LOCATE COMP "result[4]" SITE "C4";
LOCATE COMP "result[5]" SITE "C3";
LOCATE COMP "result[6]" SITE "F2";
LOCATE COMP "result[7]" SITE "F1";
