# The lowest blue bit of every shown sample is held at 0 on its way to the pad flops
s/assign transport_data_d = shown ? smp_rgb : 24'd0;/assign transport_data_d = shown ? {smp_rgb[23:1], 1'b0} : 24'd0;/
