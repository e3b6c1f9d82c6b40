# metal_net_dropped.sed : one net of the change left off its list
/^spare_ahb0_low_1$/d
