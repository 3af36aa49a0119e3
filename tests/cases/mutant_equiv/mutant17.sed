s/^module regfile (/module regfile_mutant (/
/clk_gate count_gate (/,/);/s/\.te   (scan_en)/.te   ((index == 8) ? 1'b1 : scan_en)/
