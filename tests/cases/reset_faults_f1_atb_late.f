+case=f1_atb_late
