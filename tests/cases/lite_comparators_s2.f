+case=comparators
+seed=2
+start_word=260
+reset=core
