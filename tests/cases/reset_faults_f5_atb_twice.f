+case=f5_atb_twice
