# A clk flop moved onto pclk, on a chain of clk flops
s/ ( u_regs\.run\$_DFFE_PP0P_ CLK )//
/^    - pclk ( PIN pclk )/s/$/ ( u_regs.run$_DFFE_PP0P_ CLK )/
