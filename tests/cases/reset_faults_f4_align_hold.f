+case=f4_align_hold
