+case=f1_filtered
