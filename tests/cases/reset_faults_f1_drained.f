+case=f1_drained
