rtl/top/ecp5_pll.sv
rtl/top/ecp5_io.sv
rtl/front/ecp5_cells.sv
