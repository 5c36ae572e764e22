-f tools/sim_rtl.f
--top illite_gpm_tb
--top lanes8
