+case=comparators
+seed=3
+start_word=498
+reset=atb
