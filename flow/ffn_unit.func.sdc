set clk_period 1000
set hclk_period 2000
set scan_mode 0
source flow/ffn_unit.common.sdc
