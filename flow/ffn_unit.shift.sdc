set clk_period 10000
set hclk_period 10000
set scan_mode 1
source flow/ffn_unit.common.sdc
