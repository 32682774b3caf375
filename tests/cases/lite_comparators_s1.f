+case=comparators
+seed=1
+start_word=5
+reset=none
