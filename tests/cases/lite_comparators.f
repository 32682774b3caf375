+case=comparators
