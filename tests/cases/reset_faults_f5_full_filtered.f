+case=f5_full_filtered
