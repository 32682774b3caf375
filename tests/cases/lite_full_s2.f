+case=full
+seed=2
+start_word=37
+reset=core
