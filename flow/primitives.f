rtl/top/ecp5_pll.sv
