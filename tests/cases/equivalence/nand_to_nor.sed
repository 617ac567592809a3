# One NAND2 of the netlist turned into a NOR2: the check must fail
0,/ sg13g2_nand2_1 /s// sg13g2_nor2_1 /
