+case=full
+seed=1
+start_word=200
+reset=none
