+case=full
+seed=3
+start_word=409
+reset=atb
