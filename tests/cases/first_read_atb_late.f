+case=first_read_atb_late
