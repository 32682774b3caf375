+case=full
+start_word=200
