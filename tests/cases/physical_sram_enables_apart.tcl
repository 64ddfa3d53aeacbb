set "::so::activity(u_lines.g_line\[0\].u_sram.u_macro.A_CLK)" {2.3e+08 0.5}
set "::so::activity(u_lines.g_line\[0\].u_sram.u_macro.A_MEN)" {1e+07 0.1}
set "::so::activity(u_lines.g_line\[0\].u_sram.u_macro.A_WEN)" {1e+06 0.02}
set "::so::activity(u_lines.g_line\[0\].u_sram.u_macro.A_REN)" {1e+07 0.5}
