# The end groups of every window are taken once instead of twice, so the samples beyond the window read 0
s/{group_next\[16:0\], 1'b0}/group_next/g
