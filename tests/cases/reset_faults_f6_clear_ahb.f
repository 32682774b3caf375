+case=f6_clear_ahb
