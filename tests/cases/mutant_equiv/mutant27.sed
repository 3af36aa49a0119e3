s/^module regfile (/module regfile_mutant (/
s/assign saturated = (value == 16'hFFFF);/assign saturated = (((index == 14) ? (value \& ~16'h1000) : value) == 16'hFFFF);/
